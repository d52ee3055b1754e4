route-3: clock nets on Metal4 and Metal5, room in the column gap
=================================================================

Run route-3 keeps the placement of place-1 and takes the tree of cts-2, which
was built and tapped with Metal4 wire for the clock nets (``flow/pre_cts.tcl``).
Global routing gives the clock nets Metal4 and Metal5 only, leaves 0.3 of
Metal2 and Metal3 and all of Metal4 to the router, and estimates Metal5 with
Metal4's capacitance (``flow/pre_grt.tcl``). Global routing had no overflow, and
its repair ended at +0.001 ns setup and +0.052 ns hold with 77 hold buffers.
Detailed routing went from 18,639 markers after the first pass to none.

Route-3b is the same routed database finished without the timing ECO, so that a
sign-off run could start while the ECO ran. That run (``build/signoff/full``)
passed 26 checks, drc, lvs, routing, antenna, ir, power, equiv, rtl and gatesim
among them, and failed slack, electrical, clocks and record::

   SIGNOFF FAIL karpathos_corr (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

The hold buffers of route-3b take 1,453 um2, 0.19% of the standard-cell area
(``scripts/metrics/hold_buffers.tcl``). Its figures against route-1:

=========================================  ===================  ===================
figure                                     route-1              route-3b
=========================================  ===================  ===================
setup, func, slow (sign-off)               -2.592 ns, 75 ends   -0.220 ns, 14 ends
hold, fast (sign-off)                      -0.130 ns, 1 end     met
slew misses, slow (sign-off)               263 pins             79 pins
capacitance misses, slow (sign-off)        113 pins             26 pins
fanout misses (sign-off)                   1 clock buffer (16)  1 clock buffer (16)
clock pin slew at typical (sign-off)       297 ps, 35 pins      285 ps, 21 pins
clk_core insertion (clock report)          2.550 ns             2.185 ns
clk_core skew outside the schedule         0.961 ns             0.633 ns
SRAM offsets against -0.8 ns               -0.65 to -0.83 ns    -0.82 to -0.96 ns
clk_rd insertion, skew                     1.298, 0.074 ns      1.227, 0.081 ns
clk_ring insertion, skew                   1.325, 0.152 ns      1.297, 0.145 ns
=========================================  ===================  ===================

What remained on route-3b, and what the ECO (``flow/eco.tcl``) does about it:

- the setup misses are the enables of the phase bank's clock gates
  (``u_config_xfer.commit_ack`` to ``g_accumulator[6].u_gate.u_cell/GATE``),
  which the flow's own extraction read at +0.16 ns. The ECO repairs with 0.3 ns
  of setup margin.
- slew and capacitance misses: repair with 20% margins on extracted wires.
- ``clkbuf_0_u_core.u_dump_ctrl.queue_clock`` drives 16 leaves. The ECO adds a
  twin on the same input for the loads past the eighth.
- the clock slew at typical is on three leaves of bank 4, whose buffers were
  legalized into the middle band while their registers sit in channel B::

     clknet_4_14__leaf_u_core.g_bank[4].u_bank.bank_clock
      Wire capacitance: 0.286
      clkbuf_4_14__f_u_core.g_bank[4].u_bank.bank_clock/X output (sg13g2_buf_16) (1148, 879)
      u_core.g_bank[4].u_bank.read_data[27]$_DFF_P_/CLK input (sg13g2_sdfrbpq_1) (1285, 1041)

  The ECO moves every tree buffer whose farthest sink is over 150 um away to
  its sinks' centre.
- the skew is three registers ahead of the rest
  (``g_lane[7].u_lane.product[8]`` at 1.552 ns, ``u_phase_bank.selected_rate[30]``
  and ``selected_phase[37]`` near 1.60 ns, against 1.646 ns for the next and
  2.185 ns for the latest). The ECO puts a sg13g2_buf_2 in front of each
  register more than 0.55 ns ahead of the latest.
- banks 4 and 6 are 162 ps ahead of their plan. The ECO puts a sg13g2_buf_2 in
  front of any SRAM tap buffer more than 0.1 ns early.

Two failed attempts at the ECO's detailed route came first. Rerouting only the
changed nets stopped on the old wires to the SRAM pins and ports, which lie off
the track grid::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1229.28, 296.52) end=(1229.48, 298.41), layer Metal2 on net u_core.g_bank\[2\].u_bank.sum_imag\[9\]

With those nets torn up as well, the router read the remaining wires back with
470,499 markers and barely reduced them. The ECO now tears up every signal net
and routes again on the guides.

Note that a GDS streamed in a copy of the flow's work folder at another depth
loses its LEF macros (the LEF paths in ``objects/klayout.lyt`` are relative),
and the mirrored SRAMs then land one macro height too low. The route-3b GDS was
streamed again in ``build/flow`` before sign-off.

The ECO run
-----------

``make eco`` on route-3 (work folder of its own) took 35 minutes, most of it
in detailed routing. Its repair inserted 17 buffers, resized 49 cells and
added 2 hold buffers, split the fanout-16 clock buffer, put delay buffers in
front of the three early registers and of the banks 4 and 6 tap, and moved 10
leaf buffers of banks 2 to 5 back to their registers. The flow's own
extraction then read +0.327 ns setup and +0.056 ns hold. The project's clock
report on it passed:

=========================================  ===================  ===================
figure (slow corner)                       route-3b             route-3 with ECO
=========================================  ===================  ===================
clk_core insertion                         2.185 ns             2.193 ns
clk_core skew outside the schedule         0.633 ns             0.549 ns
SRAM offsets against -0.8 ns               -0.82 to -0.96 ns    -0.84 to -0.87 ns
clk_rd insertion, skew                     1.227, 0.081 ns      1.236, 0.082 ns
clk_ring insertion, skew                   1.297, 0.145 ns      1.297, 0.148 ns
hold buffers (share of cell area)          0.19%                0.19%
setup, func, slow (sign-off)               -0.220 ns, 14 ends   -0.209 ns, 4 ends
slew misses, slow (sign-off)               79 pins              21 pins
capacitance misses, slow (sign-off)        26 pins              22 pins
fanout misses (sign-off)                   1                    0
=========================================  ===================  ===================

Sign-off on it failed a check that route-3b passed::

   FAIL  routing      5 of 9 items passed
         fail rules/Min_Area/Metal2: 8202 in .../routing/violations.txt

The ECO script extracted the parasitics once more after its detailed route to
report slack, and extraction drops the router's minimum-area patches from the
database that fill and the final report then write. That extraction is gone
from ``flow/eco.tcl``, and ``make eco`` was started again on route-3. Until it
has been signed off, ``build/flow`` holds route-3b, and the sign-off of record
is route-3b's. The ECO's remaining setup miss is on the dump buffer
(``u_dump_ctrl.land_zero[3]`` to ``buffer_low[67]``, -0.209 ns), which the
repair's 0.3 ns margin did not cover at sign-off's maximum RC.
