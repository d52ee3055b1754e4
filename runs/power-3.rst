power-3: where the full-load power of release 2.1 goes, and the options
=======================================================================

Release 2.2 must take standard-cell power at full load 10% below release
2.1 (run route-12). We broke route-12's power down with its fill, as
power-2 did for route-6, listed the options with an estimate each from
that table, and judged each option at the clock-tree step against the
tree step of route-12 itself before routing any of them.

All figures are standard-cell power at the typical corner. The breakdown
is ``scripts/metrics/power_breakdown.tcl`` on route-12's ``6_final.odb``
with the parasitics that ``make fill-timing`` extracts with the fill
grounded (``grounded_typ.spef``) and the activity of its power runs. The
script now lists the spare cells, the delay buffers that the tree builder
adds for balance (``delaybuf_*``), the subtree of every clock gate and the
twenty largest contributors. The spare flip-flops, whose clock pins are
tied low, stopped its first run on route-12 (``register spare_0_flop_0 is
not reached from a clock port``), because the script predates them.

Route-12, by part
-----------------

::

   METRICS_ODB=6_final.odb METRICS_SPEF=grounded_typ.spef METRICS_SAIF=workload.saif \
     openroad -exit -no_splash -threads 2 scripts/metrics/power_breakdown.tcl
   parts 43.020 mW against the design total 43.019 mW: 0.003% apart, limit 1%

The released window, 27,961.9 to 63,699.2 ns (240 frames), and the idle
run. mW, internal and switching power at full load; leakage is below
0.01 mW in every part.

=======================================  =====  =======  ========  =========  =========
part                                     cells  idle     internal  switching  full load
=======================================  =====  =======  ========  =========  =========
clk_core trunk and shared distribution   6      0.189    0.068     0.122      0.189
clk_core distribution to gates only      6      0.136    0.066     0.069      0.136
clk_core SRAM branch                     6      0.096    0.050     0.046      0.096
clk_core clock gates                     86     0.049    0.217     0.041      0.258
clk_core delay buffers for balance       42     0.801    0.452     0.392      0.844
clk_core gated branch buffers            454    0.000    1.228     1.666      2.895
clk_core gated leaf buffers              801    0.001    3.134     2.378      5.512
clk_core ungated branch buffers          12     0.272    0.134     0.138      0.272
clk_core ungated leaf buffers            18     0.427    0.201     0.226      0.427
clk_core dummy loads                     101    0.014    0.212     0.000      0.212
clk_core registers, gated                4378   0.009    15.608    2.277      17.889
clk_core registers, ungated              87     0.561    0.552     0.006      0.558
clk_core combinational                   31168  0.010    3.497     8.806      12.307
**clk_core total**                              2.565    25.419    16.168     41.595
**clk_rd total**                                0.459    0.607     0.485      1.092
**clk_ring total**                              0.287    0.201     0.081      0.284
ports and spare cells                           0.000    0.009     0.040      0.049
**standard cells**                              3.311    26.236    16.774     43.020
=======================================  =====  =======  ========  =========  =========

The ``clk_core`` tree takes 10.9 mW at full load, and its gated
registers 17.9 mW, 15.6 mW of it internal. The delay buffers for balance
are the largest always-on part at idle (0.80 mW), ten of them in one chain
in front of the ungated registers' root.

The twenty largest contributors, parts that do not overlap (a gate's
subtree holds the gate, every buffer and gate below it and its
registers):

==================================================  =====  =====
contributor                                         cells  mW
==================================================  =====  =====
gate subtree ``u_core.u_front_gate`` (454 regs)     574    5.755
gate subtree ``u_core.u_lanes_gate`` (268 regs)     371    3.676
combinational ``u_core.u_phase_bank``               6819   2.620
gate subtree ``u_phase_bank.u_bank_gate`` (768)     1022   2.436
combinational ``u_core.u_dump_ctrl``                2020   1.655
combinational ``u_core.u_operand_xbar``             4709   1.610
gate subtree ``u_fifo.u_storage_gate`` (512)        604    1.535
gate subtree ``u_frame_buffer.u_buffer_gate`` (512) 841    1.489
gate subtrees of the eight banks (80 regs each)     850    0.99 to 1.26 each, 8.86 in all
combinational ``u_rotator_even``, ``u_rotator_odd``  4733   1.226, 1.173
``clk_core`` delay buffers for balance              42     0.844
gate subtree ``u_corr_ctrl.u_control_gate`` (60)    88     0.642
==================================================  =====  =====

No single data net takes more than 0.022 mW.

Registers that follow a shared input
------------------------------------

The registers' internal power was read against their activity: a flop of
the kit (sg13g2_sdfrbpq_1) takes about 0.03 pJ for a clock cycle and about
0.02 pJ for each transition at its data pin, whether it captures or not
(typical Liberty). Counting the toggles of the window at each register's
pins, with those energies:

=====================================  =====  ==========  =========  =======  ======
registers                              flops  clock       data pin   clock    data
                                              cycles/cyc  toggles    mW       mW
=====================================  =====  ==========  =========  =======  ======
phase accumulators                     768    0.045       0.356      0.165    0.837
FIFO words                             512    0.322       0.010      0.792    0.016
frame buffer                           512    0.022       0.354      0.055    0.554
dump buffer                            256    0.040       0.40       0.050    0.312
banks' read data                       256    0.873       0          1.073    0
=====================================  =====  ==========  =========  =======  ======

The phase accumulators are clocked once a frame, but their data pins
follow the shared adders on every beat. The frame buffer and the dump
buffer do the same with the write data and the banks' read data, which
change on every beat and every product slot. The FIFO has one gate for its
512 flops, so every write clocks all sixteen words.

Options
-------

Estimates are from the tables above. Each option was judged at the clock
tree with parasitics estimated from placement (typical corner), by the
power script on the tree step's netlist (released window), and at the
slow corner by ``scripts/metrics/clock_report.tcl``. Clock-pin slew at
typical at the tree step is read before any repair, so it is only
compared among the trials. Route-12's own tree step gives 41.984 and
3.262 mW, insertion 2.356 ns, skew 0.469 ns, mean register arrival
2.117 ns and 1,114 leaf buffers.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - option
     - estimate
     - judged at the tree step
   * - phase accumulator data held at zero outside its advance cycle
     - -0.8 mW
     - built (trial A): phase bank registers -1.43 mW
   * - frame buffer write data to the group of four pairs being written
     - -0.5 mW
     - built (trial A): frame buffer registers -0.93 mW
   * - dump buffer data only in a landing cycle
     - -0.3 to -0.6 mW
     - built (trial A): dump registers -0.55 mW, its logic -0.46 mW
   * - one gate per FIFO word behind the storage gate
     - -1.3 mW
     - built (trial A): FIFO registers -0.36 mW and leaf buffers -0.49 mW.
       Trial A as a whole: 37.523 and 3.179 mW (-10.6% at full load),
       insertion 2.490 ns, skew 0.511 ns, mean arrival 2.308 ns
   * - FIFO write data to the group of four words being written, on top
     - -0.2 mW
     - dropped (trial A4): the tree came out 0.8 ns in skew and 2.758 ns
       in insertion, the dump queue gate four delay buffers late
   * - one gate per FIFO word straight on the clock
     - -1.3 mW
     - dropped (trial A2): the tree builder put ten delay buffers in
       front of the word gates, insertion 2.933 ns, skew 0.749 ns, idle
       3.507 mW
   * - one gate per group of four FIFO words, words chosen by enable
     - -0.8 mW
     - dropped (trial A5b): 37.752 mW, insertion 2.561 ns
   * - no dummy loads in the tree (``-dont_use_dummy_load``)
     - -0.2 mW
     - built on trial A (trial A7): 37.200 and 3.149 mW, insertion
       2.490 ns, skew 0.514 ns
   * - leaf clusters of 150 or 250 um instead of 100 um
     - -1 mW if leaves filled to 8
     - dropped: 1,155 and 1,151 leaves against 1,173. The tree builder
       splits each gate's sinks in halves down to four to six sinks
       whatever the diameter
   * - sibling leaves merged to 8 sinks after the tree
     - below -0.2 mW
     - not built: 170 leaves could go, almost all on branches that
       seldom open (frame buffer pairs, shadow registers)
   * - leaves of sg13g2_buf_4
     - -2.5 mW before more leaves
     - not built: route-12 reads 108.5 ps at typical with sg13g2_buf_8
       leaves against the 125 ps target of the ECO (finding U1)

Trial A (the RTL changes) moved the whole ``clk_core`` tree about 0.19 ns
later at the tree step (mean arrival 2.308 against 2.117 ns). The tree
builder pulls every branch to its deepest gated subtree, and its root
buffer sat 190 um further from the pin. The trials of the FIFO gating all
moved it by about as much (mean 2.325 to 2.334 ns), so the move comes with
the new placement rather than with one option. It is inside the 2.7 ns
insertion limit but beyond the 50 ps that the chip's timing can take
unannounced (finding U5).

Windows and limits
------------------

The power script measured one full-load window, from the first input
transfer to the last output word, and the last dump, with no frames in it,
is 6,013.6 ns or 16.8% of it. ``scripts/metrics/power_ratio`` now also
reads a steady window from the first beat of the second integration to the
last input beat, where two dumps overlap frames, and prints the span and
frame count of each. The wrapper counts frames at the ``s_axis`` port and
takes the integration length from the settings that the bench loaded
(4 x 20 = 80 frames). The idle run and the idle ratio stay on the released
window. Route-12 measured again with the new revision, on the fill-timing
extractions:

============================================  =======  =========  =============
figure (mW, typical corner)                   plain    with fill  release 2.2
                                                                  limit
============================================  =======  =========  =============
full load, released window (27,961.9 to       42.153   43.007     38.706
63,699.2 ns, 240 frames)
full load, steady window (37,547.6 to         48.976   49.964     44.968
57,685.6 ns, 160 frames)
idle (37,992.8 to 64,651.6 ns)                3.197    3.311      3.311
idle over full load, released window          7.58%    7.70%      10%
SRAM macros, released window                  47.853   47.853     47.853
SRAM macros, steady window                    66.369   66.369     66.369
============================================  =======  =========  =============

The released figures equal those of the old revision. The limits are
entered in ``scripts/fill_timing_limits.toml`` against route-12 with the
fill. ``scripts/fill_timing`` on route-12 with them fails on full load on
both windows and passes every other figure::

   full-load cell power, released window, typ (mW)  42.153  43.007  +0.854  38.706 (0.9 x 43.007)  FAIL
   full-load cell power, steady window, typ (mW)    48.976  49.964  +0.988  44.968 (0.9 x 49.964)  FAIL
   idle cell power, typ (mW)                         3.197   3.311  +0.114  3.311                  PASS
   FAIL fill timing: 2 figures missed, 0 steps failed, 0 other

Timed power of route-12
-----------------------

``scripts/metrics/power_timed`` runs the workload with the typical corner's
delays, so that glitches count. On route-12 with the fill grounded, over the
released window (mW):

==================  ==========  ======  ======
group               zero-delay  timed   change
==================  ==========  ======  ======
sequential          18.832      21.360  +13.4%
combinational       12.657      17.302  +36.7%
clock               11.518      11.519  +0.0%
standard cells      43.007      50.181  +16.7%
==================  ==========  ======  ======

Glitch power is 26.8% of the timed combinational power. Glitches that reach
the flops' data pins also show as register internal power (D-pin toggles
7,495,039 against 4,392,970), so a saving must be read on the timed total.
The operand isolation of release 2.2 holds data pins at zero outside their
write cycles, which also stops the glitches on those pins. The timed run of
the new layout has not been made, because the layout did not reach a
database (below).

The layouts
-----------

Route-13 was trial A through routing (with dummy loads), and route-14 trial
A7 through routing, on the committed configuration. After global routing
the balance step added 152 and 167 delay stages (route-12: 3), and the
registers spread from 2.27 to 2.87 ns, about 0.26 ns later than route-12.
Both then looped in the ECO's closing rounds, and each loop was traced to a
fault of the round's repair, which the flow now handles:

- Twins of a leaf sat behind a sg13g2_buf_2 balance stage, which then drove
  two sg13g2_buf_8 inputs at up to 372 ps. A slow buffer input behind a
  buffer weaker than sg13g2_buf_8 now gets that driver resized.
- A gate clock pin on a twin's net took its slew from the twin's input, and
  the rule that skips twin nets left it. The net above now gets a twin for
  its slow buffer inputs, the farther half where all of them are slow.
- An antenna diode on the ``clk_core`` port net counted as a slow clock
  pin. ``flow/clock_slew.tcl`` now leaves diodes out.
- ``repair_design`` split one long fanout net (``dump_slot_address`` to the
  eight banks) with sg13g2_buf_1 in every round, timed without wire, and
  once routed each stage drove 0.2 pF at 1.1 ns of slew: setup went from
  -0.15 to -0.66 and -0.93 ns in three rounds. With the small buffers
  barred, it took delay cells instead (-0.97 ns after round 1). Design and
  setup repair now take sg13g2_buf_4 and up and no delay cell, and hold
  repair keeps every cell. Route-14's first round then routed at +0.117 ns.
- The closing rounds may now run to round 10.

Route-14 with these fixes came to round 4 at +0.077 ns setup with one gate
clock pin at 131.8 ps: a twin made in round 3 stood midway between the
phase bank's gate and an SRAM clock buffer, 330 um either side of it. Twins
of twins are now allowed for their slow pins. That run took the new rule
only from its sixth round, so its database could not be rebuilt from the
committed scripts, and a new ECO of route-14 with the final scripts was
started. Neither reached a final database with its measurements in this
record.

What is open
------------

- Release 2.2 has no final layout yet, so none of its power targets is
  measured on a routed, filled layout. At the tree step the changes take
  4.78 mW (11.4%) off full load on the released window (37.20 against
  41.98 mW) and 0.11 mW off idle. The steady window was not read at the
  tree step.
- The ``clk_core`` tree of the new placement is about 0.2 ns later than
  route-12's, so the views will most likely move beyond 50 ps of release
  2.1's and be stated as an interface change.
- The leaf and sibling-merge options and smaller leaves were judged or
  estimated only, and not built.
