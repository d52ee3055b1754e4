power-2: idle power down to release 1.1
========================================

Release 1.0 (run route-6) met the idle power limit with little to spare:
5.968 mW at idle against 40.300 mW at full load, 14.81%, where the
specification's section "Clock gating and idle power" estimates about 10%.
We broke route-6's power down as power-1 did for route-3b, chose the fixes
from that table, judged each at the clock tree, and built two of them into
run route-7, which became release 1.1.

All power figures are standard-cell power at the typical corner from the
two runs of ``make metric-power`` (``scripts/metrics/power_ratio``, as
released at 1.0) and their breakdown by ``scripts/metrics/power_breakdown.tcl``,
neither of them changed. The breakdown sums to 40.352 mW at full load where
the ratio script prints 40.300 mW, because the ratio script reads the power
report's rounded totals; idle agrees to 1 uW.

Route-6, before any change
--------------------------

::

   METRICS_ODB=6_final.odb METRICS_SPEF=6_final.spef METRICS_SAIF=idle.saif \
     openroad -exit -no_splash -threads 2 scripts/metrics/power_breakdown.tcl

==============================================  ======  =========  ==========
part                                            cells   idle       full load
==============================================  ======  =========  ==========
clk_core trunk and shared distribution          15      0.384      0.384
clk_core distribution to gates only             77      1.332      1.332
clk_core SRAM branch                            5       0.080      0.080
clk_core clock gates                            81      0.167      0.243
clk_core gated branch buffers                   306     0.000      2.118
clk_core gated leaf buffers                     754     0.001      4.785
clk_core ungated branch buffers                 19      0.573      0.573
clk_core ungated leaf buffers                   49      0.870      0.870
clk_core dummy loads                            127     0.032      0.160
clk_core registers, gated                       4156    0.008      15.378
clk_core registers, ungated                     309     1.836      1.817
clk_core combinational                          31285   0.009      11.304
**clk_core total**                                      **5.293**  **39.044**
clk_rd trunk and shared distribution            1       0.034      0.034
clk_rd distribution to gates only               5       0.061      0.061
clk_rd clock gates                              2       0.003      0.006
clk_rd gated branch buffers                     4       0.000      0.033
clk_rd gated leaf buffers                       16      0.000      0.086
clk_rd ungated branch buffers                   8       0.094      0.094
clk_rd ungated leaf buffers                     4       0.083      0.083
clk_rd dummy loads                              4       0.000      0.001
clk_rd registers, gated                         61      0.000      0.165
clk_rd registers, ungated                       28      0.120      0.125
clk_rd combinational                            1451    0.000      0.281
**clk_rd total**                                        **0.395**  **0.968**
clk_ring distribution to gates only             32      0.081      0.081
clk_ring clock gates                            66      0.020      0.020
clk_ring gated branch buffers                   76      0.000      0.000
clk_ring gated leaf buffers                     274     0.000      0.000
clk_ring ungated branch buffers                 18      0.043      0.043
clk_ring ungated leaf buffers                   16      0.044      0.044
clk_ring dummy loads                            10      0.006      0.006
clk_ring registers, gated                       1372    0.003      0.002
clk_ring registers, ungated                     94      0.082      0.081
clk_ring combinational                          4202    0.001      0.001
**clk_ring total**                                      **0.280**  **0.278**
other (ports, unloaded)                                 0.000      0.062
**standard cells**                                      **5.967**  **40.352**
==============================================  ======  =========  ==========

The clock trees take 3.90 mW of the 5.97 mW at idle, and the 309 ungated
core registers another 1.84 mW. 65 of the ``clk_core`` tree's buffers are
delay buffers that the tree builder added for balance (``delaybuf_*``, all
sg13g2_buf_8), and they take 1.156 mW at idle and at full load alike. 56
of them lead only to clock gates, and most of those to the fine gates of
the phase bank and the frame buffer, whose branches hold one or two leaves
where a unit gate's branch holds several levels.

The ungated core registers at idle, by unit:

==========================  ====  =====  ===========================================
unit                        regs  mW     content
==========================  ====  =====  ===========================================
``u_core.u_dump_ctrl``      68    0.404  dump sequence, landing, buffer and queue
                                         control, ``DROPPED_WORDS``
``u_core.u_corr_ctrl``      60    0.358  token queue, slot and lane registers
``u_config_xfer``           56    0.333  ``PADDED_WORDS`` synchronizer (48), commit
                                         and status synchronizers and acknowledges
``u_core.u_stream_in``      55    0.327  frame checks, beat pipeline, tokens,
                                         ``s_axis_tready``
``u_core.g_bank[0..7]``     40    0.240  read and write pipeline control
``u_fifo`` write side       24    0.142  write pointer and read pointer synchronizer
reset and up synchronizers  6     0.036  two flops each
==========================  ====  =====  ===========================================

None of them changes its output at idle: their switching power is zero, and
all of the 1.836 mW is internal power at the clock pins.

Options
-------

Estimates are from the table above and, for cell sizes, from the typical
Liberty. Each was judged at the clock tree, with parasitics estimated from
placement, by ``make metric-power``'s script on the tree step's netlist and
by ``scripts/metrics/clock_report.tcl`` at the slow corner. On route-6's own
tree step that gives 5.928 and 39.600 mW (14.97%), insertion 2.494 ns and
skew outside the schedule 0.668 ns, against 2.267 and 0.568 ns on the
final layout, so the tree-step figures below compare among themselves.

==============================================  ==============  =================================
option                                          estimate, idle  judged at the tree
==============================================  ==============  =================================
control registers of the input, the slot and    -2.1 mW         built (run cts-a): 3.878 and
dump sequencers and the banks gated                             39.300 mW, 9.87%, insertion
                                                                2.401 ns, skew 0.472 ns
one gate in front of every core unit gate,      -1.5 mW         tried (run cts-b) and dropped:
enabled by the OR of their enables                              insertion 3.174 ns
a second gate in front of the phase bank's and  -0.8 to -1.0    built on top of the first (run
the frame buffer's fine gates                   mW              cts-c): 2.928 and 38.600 mW,
                                                                7.58%, insertion 2.529 ns, skew
                                                                0.514 ns
ungated leaves as sg13g2_buf_4                  -0.19 mW        not built
FIFO pointers gated on each side                -0.1 mW         not built
readout and ring trees                          below 0.1 mW    not built
==============================================  ==============  =================================

Control registers gated. Each of the three units gets one gate whose
enable covers every cycle in which any of its registers would change, and
the banks' five pipeline flops move behind the bank gate, which stays open
one cycle longer for ``write_enable`` to fall. ``s_axis_tready``, the
synchronizers and the acknowledges stay free. The estimate took the
registers' own 1.28 mW and about two thirds of the ungated tree (0.94 mW),
less the new gates. At the tree step idle power fell by 2.05 mW and full
load by 0.30 mW, since the gates also stop these registers between frames.

One gate in front of every unit gate. This is power-1's largest option.
One ``clock_gate`` in ``corr_core`` fed all 80 or so gates of the core,
enabled by the OR of the units' enables (built from the same control
gates). The tree builder placed it as one more sink of ``clk_core`` and
built a second full distribution behind it, so every gated register got the
gate and a deeper tree: mean arrival 2.953 ns and insertion 3.174 ns,
against the 2.7 ns limit. The phase accumulator and stream input registers
reached 2.92 and 2.95 ns. It was stopped after the tree step.

A second gate for the shallow branches. The delay buffers that stay on at
idle sit above the fine gates, so only those branches get a second gate:
one for the phase bank (open while settings are taken or a beat advances)
and one for the frame buffer (open while a pair is written). Its delay takes
the place of balancing delay that these branches needed anyway. The tree
builder then put 27 delay buffers above gates instead of 58, the always-on
distribution to gates fell from 78 buffers (1.320 mW) to 30 (0.542 mW), and
the gates' own clock pins from 0.173 to 0.045 mW. Idle fell by a further
0.95 mW and full load by 0.70 mW. Insertion rose by 0.13 ns, well inside
the limit, and the SRAM offsets came to -0.893 to -0.819 ns against -0.8 ns.

Not built. Leaves of sg13g2_buf_4 would take about 87% of the ungated
leaves' internal power (0.22 mW at idle after the changes above) off both
runs, but the clock-pin slew was 125.6 ps on route-6 against the 150 ps
limit with sg13g2_buf_8 leaves, and a leaf of half the drive is not likely
to stay inside it. The FIFO pointers (10 flops a side) could wait behind
their write and read enables, and the readout and ring trees take 0.42 and
0.29 mW at idle in all, mostly synchronizers at 100 and 20 MHz. The
``PADDED_WORDS`` synchronizer (48 flops, 0.33 mW with its acknowledges)
stays free, as every synchronizer does: gated, it would hand the status
snapshot a value that had not passed all three flops.

Route-8, after the changes
--------------------------

Route-7 took both changes through routing, the ECO and sign-off (SIGNOFF
PASS, 29 checks) at 2.928 mW idle and 39.600 mW full load, 7.39%. Its core
came out at 2,080.32 x 1,300.32 um, one site and one row smaller than
release 1.0's, because ``flow/core_size.tcl`` sizes the core from the
synthesized area, which the changes had lowered by 0.2%. A release keeps
its footprint, so the flow now takes release 1.0's outline
(``CORE_OUTLINE`` in ``flow/config.mk``) and stops if the logic would no
longer fit it within 2 points of the target utilization. It stopped as it
should with an outline of 1,900.80 x 1,190.70 um (63.32%). Route-8 is the
same flow on the 2,081.28 x 1,304.10 um core of release 1.0, and became
release 1.1.

Route-8 was signed off (SIGNOFF PASS, 29 checks, recorded in
``runs/signoff.csv``) and every project measurement passed. ``make
metric-power`` gives::

   workload: window 27973.1 to 66429.2 ns, 99.5% of pins annotated, standard cells 39.000 mW, macros 45.100 mW
   idle: window 38192.8 to 67278.3 ns, 99.5% of pins annotated, standard cells 2.898 mW, macros 0.002 mW
   idle over full load, standard cells: 7.43%, limit 15%

==========================================  ============  ============  ============
figure                                      limit         route-6       route-8
==========================================  ============  ============  ============
idle standard-cell power                                  5.968 mW      2.898 mW
full-load standard-cell power               40.300 mW     40.300 mW     39.000 mW
idle over full load                         10% (1.1)     14.81%        7.43%
setup, slow, func and shift                 0             +0.379 ns     +0.015 ns
hold, fast                                  0             +0.054 ns     +0.055 ns
``clk_core`` insertion, slow                2.7 ns        2.267 ns      2.355 ns
skew outside the schedule, slow             0.6 ns        0.568 ns      0.594 ns
SRAM offsets, slow                          -0.8 +- 0.15  -0.797 to     -0.802 to
                                            ns            -0.902 ns     -0.817 ns
clock-pin slew, typical                     150 ps        125.6 ps      140.2 ps
hold buffers, share of cell area            8%            0.30%         0.15%
core                                        as 1.0        2,081.28 x    2,081.28 x
                                                          1,304.10 um   1,304.10 um
==========================================  ============  ============  ============

Route-8's slowest setup path is in shift mode, from ``rst_ring_n`` to a
shadow register of the ring with ``test_mode`` high, at +0.015 ns; func
mode has +0.315 ns, from ``s_axis_tvalid`` to the front gate's enable. The
ECO left 76 ``clk_core`` registers more than 0.55 ns ahead of the latest
as they were, since it adds delay only where 20 or fewer are early, and
the skew outside the schedule came to 0.594 ns. Both are met, with less
margin than route-6 had.

The breakdown of route-6 and route-8, by the same script::

   METRICS_ODB=6_final.odb METRICS_SPEF=6_final.spef METRICS_SAIF=workload.saif \
     openroad -exit -no_splash -threads 2 scripts/metrics/power_breakdown.tcl

========================================  =============  =============  =============  =============  =============  =============
part (mW)                                 route-6 cells  route-6 idle   route-6 full   route-8 cells  route-8 idle   route-8 full
========================================  =============  =============  =============  =============  =============  =============
clk_core trunk and shared distribution    15             0.384          0.384          17             0.350          0.350
clk_core distribution to gates only       77             1.332          1.332          29             0.586          0.586
clk_core SRAM branch                      5              0.080          0.080          4              0.075          0.075
clk_core clock gates                      81             0.167          0.243          86             0.045          0.237
clk_core gated branch buffers             306            0.000          2.118          539            0.000          2.647
clk_core gated leaf buffers               754            0.001          4.785          805            0.001          5.303
clk_core ungated branch buffers           19             0.573          0.573          15             0.287          0.287
clk_core ungated leaf buffers             49             0.870          0.870          17             0.330          0.330
clk_core dummy loads                      127            0.032          0.160          119            0.013          0.156
clk_core registers, gated                 4156           0.008          15.378         4378           0.008          16.506
clk_core registers, ungated               309            1.836          1.817          87             0.516          0.516
clk_core combinational                    31285          0.009          11.304         31002          0.009          10.779
**clk_core total**                                       5.293          39.044                        2.221          37.772
clk_rd trunk and shared distribution      1              0.034          0.034          1              0.033          0.033
clk_rd distribution to gates only         5              0.061          0.061          4              0.046          0.046
clk_rd clock gates                        2              0.003          0.006          2              0.003          0.006
clk_rd gated branch buffers               4              0.000          0.033          2              0.000          0.022
clk_rd gated leaf buffers                 16             0.000          0.086          16             0.000          0.089
clk_rd ungated branch buffers             8              0.094          0.094          7              0.085          0.085
clk_rd ungated leaf buffers               4              0.083          0.083          4              0.104          0.104
clk_rd dummy loads                        4              0.000          0.001          4              0.000          0.001
clk_rd registers, gated                   61             0.000          0.165          61             0.000          0.167
clk_rd registers, ungated                 28             0.120          0.125          28             0.119          0.124
clk_rd combinational                      1451           0.000          0.281          1444           0.000          0.279
**clk_rd total**                                         0.395          0.968                         0.391          0.956
clk_ring distribution to gates only       32             0.081          0.081          30             0.082          0.082
clk_ring clock gates                      66             0.020          0.020          66             0.020          0.020
clk_ring gated branch buffers             76             0.000          0.000          67             0.000          0.000
clk_ring gated leaf buffers               274            0.000          0.000          274            0.000          0.000
clk_ring ungated branch buffers           18             0.043          0.043          17             0.041          0.041
clk_ring ungated leaf buffers             16             0.044          0.044          16             0.049          0.049
clk_ring dummy loads                      10             0.006          0.006          18             0.006          0.006
clk_ring registers, gated                 1372           0.003          0.002          1372           0.003          0.002
clk_ring registers, ungated               94             0.082          0.081          94             0.081          0.081
clk_ring combinational                    4202           0.001          0.001          4208           0.001          0.001
**clk_ring total**                                       0.280          0.278                         0.285          0.283
other (ports, unloaded)                                  0.000          0.062                         0.000          0.044
**standard cells**                                       5.967          40.352                        2.897          39.056
========================================  =============  =============  =============  =============  =============  =============

Idle power fell by 3.07 mW, against 3.0 mW estimated for the two changes
together (2.1 and 0.9 mW). The distribution to gates only fell from 77
buffers to 29 and from 1.332 to 0.586 mW, and the tree builder put 23 delay
buffers above gates that lead only to gates, against 56 on route-6. The
ungated core registers fell from 309 (1.836 mW) to 87 (0.516 mW), of which
56 are the ``u_config_xfer`` synchronizers and acknowledges and 24 the
FIFO's write side. At full load the gated tree grew (gated branch buffers
from 306 to 539), and the gated registers and combinational logic came to
about the same, so full load fell by 1.3 mW. The clock tree is still 2.16
of the 2.90 mW at idle: the trunk, the 29 buffers above the remaining
gates, and the ungated leaves and branches of the synchronizers.

What failed or was not checked
------------------------------

- The ECO of the first routed database stopped (``invalid command name
  "NULL"``): the tree step had already made an instance named
  ``clock_twin_0``, and the ECO's fanout twin took the same name. The ECO
  now names its twins apart.
- The power figures at the tree step rest on placement parasitics and on
  the bench's activity on the tree step's netlist. They served to compare
  options, and only the final figures count.
- Leaves of sg13g2_buf_4, gated FIFO pointers and the readout and ring
  trees were estimated and not built. Gating high in the tree was stopped at
  the tree step, so its power was not measured.
- ``make lockstep`` and the wake-up bench check function, not the enables'
  timing, which static timing covers.
