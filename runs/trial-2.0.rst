trial-2.0: release 1.3's RTL at 6.6667 ns, to global route
============================================================

Release 1.3 closed at 7.2727 ns with its worst functional path +0.236 ns
from failing. Before changing anything for 150 MHz we took release 1.3's
RTL unchanged through synthesis, the floorplan, placement, the clock tree
and global routing (``FLOW_VARIANT=trial``, 8 threads) with the constraints
of release 2.0: ``clk_core`` at 6.6667 ns with 0.2000 ns of setup
uncertainty, crossing and reset-pin bounds of 6.0 ns in the sign-off
constraints and 5.5 ns in the flow's copy, scan flops, clock gates and 5%
derates on cells and wires. Synthesis aimed at 6.6667 ns
(``ABC_CLOCK_PERIOD_IN_PS``). Nothing else in the flow changed.

=====================  ===========================================
step                   figure
=====================  ===========================================
synthesis              32,979 cells, 1,319,607 um2 with the macros
starting utilization   52.81% (target 53% +- 2 points)
pins and outline       equal to release 1.3's, all 179 pin shapes
global route overflow  0
flow's worst slack     -0.36 ns, TNS -4.98 ns (``flow/flow.sdc``)
repair after the tree  stopped at -0.310 ns, 16 endpoints, RSZ-0062
design area            1,527,155 um2, 56% after global route
wall time              13 minutes to global route
=====================  ===========================================

Paths by unit and class
-----------------------

``scripts/timing_classes.tcl`` reads the global-route database with the
sign-off constraints of ``func`` at the slow corner and the flow's wire
estimates from the stored routes. It groups every endpoint under 0.2 ns by
its unit, the kinds of its start and end, and its clocks, and it also times
the paths that the plan budgets by name. Depth counts cell stages, and the
wire share is the part of the data path's delay spent in wires. With these
constraints it reads the worst slack as -0.128 ns and TNS as -1.435 ns, less
than the flow's own report above. The two differ in the global routes
(ours are rebuilt incrementally from the stored guides), and we did not
settle which is closer to extraction.

=================================  =======  ==========  =========  =====  ====
class                              under 0  under 0.2   worst ns   depth  wire
=================================  =======  ==========  =========  =====  ====
lanes, operand to product          2        4           -0.128     22     1%
``dump_ctrl``, dropped-word count  13       16          -0.124     36     1%
phase accumulators                 0        5           +0.179     27     1%
add to write (SRAM ``A_DIN``)      0        0           +0.335     22     3%
west inputs to registers           0        0           +0.320     12     4%
``s_axis_tvalid`` to gate enables  0        0           +0.521     5      3%
every gate enable                  0        0           +0.269     12     1%
SRAM read (``B_DOUT`` to register) 0        0           +1.329     0      --
``clk_rd``                         0        0           +0.936     6      5%
SRAM address, enables              0        0           +3.942     1      3%
``s_axis_tready``, east outputs    0        0           +2.044     2      0%
crossings against 6.0 ns           0        0           +1.811     12     1%
reset pins against 6.0 ns          0        0           +4.081     2      3%
=================================  =======  ==========  =========  =====  ====

The SRAM read path starts at the macro's output pin, so its depth is 0 and
its delay is the macro's access. The worst crossing is ``restart`` of the
shadow registers into the core's channel counters, qualified by the commit
handshake.

Causes and decisions
--------------------

- Dropped-word count. The path runs from the FIFO's read pointer
  synchronizer through the FIFO's fill, the dump buffer's held count, the
  dump request, the slot arbitration (``dump_grant``), ``close_taken`` and
  the half swap, and only then through the 16-bit add and the saturation
  of ``dropped_words``. Its launch is also 0.37 ns later than its capture,
  because the synchronizer sits on the ungated register branch behind the
  balance delay and the count behind the earlier ``dump_ctrl`` gate. The
  cause is in the RTL: the swap arrives last and went through the adder.
  The same path was the worst at global route in release 1.2 (+0.045 ns at
  7.2727 ns). Fix: the sum is formed from registers alone and the swap only
  selects whether it is loaded. The function and the registers stay, so the
  unit is proved against release 1.3.
- Lane products. Four-bit complex products, 22 stages from the operand
  crossbar registers, with 1% in wires. Placement and wiring are not the
  cause, and the one-cycle product is the plan's. Repair stopped at zero
  slack after the tree, so global routing began with none. Fix: repair
  aims 0.1 ns past zero (``SETUP_SLACK_MARGIN``).
- Phase accumulators. +0.179 ns, 27 stages of the 24-bit add. Same repair
  margin, no change in the RTL.
- Add to write and the SRAM read. +0.335 and +1.329 ns with the planned
  offset of -0.8 ns. The schedule stays (specification, section "Clock
  skew schedule").
- Gate enables from ports (finding S4). The worst port path into a gate
  enable, ``s_axis_tvalid`` to ``u_core.u_front_gate``, has +0.521 ns at
  global route, not the -0.03 ns scaled from release 1.3's worst port
  slack. The input counts from the registers' mean arrival, 2.223 ns, and
  takes 1.43 ns through four gates to the enable. The gate's clock pin
  arrives at 0.971 ns, 1.25 ns before the mean, behind one balance buffer
  that the flow put in front of it, and the gate's setup is 0.369 ns. We
  keep the enable as it is, so the first beat and ``s_axis_tready`` stay as
  in release 1.3, and report the port paths into every gate from the final
  layout.
- Latency (finding S5). No stage is added, so no port-visible cycle moves.

Two margins of release 1.3 that live in the base layers are fixed in the
same run:

- The clock-pin slew of 146.0 ps at the typical corner was traced on
  release 1.3's database to one ``clk_rd`` leaf, ``clkbuf_2_2__f``, at x =
  1,448 um, that also drives ``u_read_reset.first``, ``u_read_reset.second``
  and ``u_core_up_at_read.stage[1]`` at x = 694 to 748 um. Its 0.185 pF of
  wire gives those three pins 144 to 146 ps. ``flow/clock_split.tcl``,
  which already splits leaves across an SRAM row, now also gives registers
  over 300 um from their leaf buffer a buffer of their own.
- Spare reach. The farthest ``clk_core`` registers sat beside the column
  gap, 228.7 um from an xor2 spare. The cluster grid pitch goes from 560
  to 480 sites (269 to 230 um) in x.

Not checked
-----------

- The trial's slack at the fast corner and in ``shift`` was not read.
- Which of the two global-route readings above is nearer to extraction.
