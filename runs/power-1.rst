power-1: where the idle power of route-3b goes
==============================================

Route-3b misses the idle power limit: standard cells take 9.217 mW with the
stream idle and the ring quiet, against 48.856 mW at full load, 18.87%
against 15%. The metric ``make metric-power`` prints 18.89% because it
divides the power report's three-digit totals (9.22 and 48.8 mW). We split
both figures by clock domain, tree level and unit to see what the
specification's estimate of about 10% missed and which fixes are worth
building.

We ran ``scripts/metrics/power_breakdown.tcl`` on the route-3b database
(``6_final.odb`` with ``6_final.spef``, typical Liberty, ``func`` constraints)
with each of the two SAIF files that ``make metric-power`` wrote for route-3b,
so the bench was not run again. Both runs pass the script's own checks. 99.3%
of pins are annotated, every clock net and register is reached from its clock
port, and the parts add up to the design total within 0.002%::

   METRICS_ODB=$RESULTS/6_final.odb METRICS_SPEF=$RESULTS/6_final.spef \
     METRICS_SAIF=build/metrics/power_ratio/idle.saif openroad -exit -no_splash -threads 2 \
     scripts/metrics/power_breakdown.tcl

Nothing was built for the options below. Their savings are estimates from
these tables and from the kit's typical Liberty.

Breakdown
---------

Tree cells are found by tracing from each clock port through buffers and
clock gates. A buffer is a leaf if it drives register clock pins, and it is
gated if a clock gate lies above it. Above the gates, a buffer belongs to
"distribution to gates only" if everything below it is a gate, and to "trunk
and shared distribution" if it also feeds the SRAM branch or the ungated
tree. Dummy loads are the unconnected balancing cells of the tree builder.
Register power is the flops' own power, mostly internal power at the clock
pin.

=============================================  ======  =========  ==========
part (route-3b, typical, mW)                   cells   idle       full load
=============================================  ======  =========  ==========
clk_core trunk and shared distribution         16      0.565      0.565
clk_core distribution to gates only            61      1.939      1.939
clk_core SRAM branch                           4       0.075      0.075
clk_core clock gates                           81      0.168      0.264
clk_core gated branch and leaf buffers         977     0.001      11.443
clk_core ungated branch buffers                19      0.881      0.881
clk_core ungated leaf buffers                  47      1.315      1.315
clk_core dummy loads                           137     0.158      0.622
clk_core registers, gated                      4,156   0.008      16.068
clk_core registers, ungated                    308     1.836      1.869
clk_core combinational logic                   31,048  0.009      11.044
**clk_core**                                           **6.954**  **46.084**
clk_rd tree above the gate and gate            4       0.090      0.091
clk_rd ungated branch and leaf buffers         29      0.679      0.679
clk_rd gated buffers, dummy loads              16      0.002      0.079
clk_rd registers, ungated (57) and gated (32)  89      0.246      0.355
clk_rd combinational logic                     1,396   0.000      0.278
**clk_rd**                                             **1.017**  **1.483**
clk_ring tree and gates                        486     0.285      0.285
clk_ring registers, 1,372 gated, 94 ungated    1,466   0.635      0.640
clk_ring combinational logic                   4,190   0.324      0.319
**clk_ring**                                           **1.244**  **1.244**
combinational logic driving only ports         60      0.002      0.045
**standard cells**                                     **9.217**  **48.856**
=============================================  ======  =========  ==========

At idle every one of the 148 clock gates is closed, and the gated trees and
registers of the core take almost nothing. 79 of the 81 core gates open in
the full-load window, and the 66 ring gates stay closed in both. The tree is
built of sg13g2_buf_16, and only the SRAM branch (sg13g2_buf_8) and some dummy
loads use smaller cells. 50 of the 77 buffers above the core gates are delay
buffers that the tree builder added for balance. Each sg13g2_buf_16 takes
about 20 uW at 137.5 MHz, whatever it drives.

The ungated core registers at idle, by unit:

==========================  ====  =====
unit                        regs  mW
==========================  ====  =====
``u_core.u_dump_ctrl``      68    0.405
``u_core.u_corr_ctrl``      60    0.359
``u_config_xfer``           56    0.334
``u_core.u_stream_in``      54    0.322
``u_core.g_bank[0..7]``     40    0.240
``u_fifo`` write side       24    0.143
reset and up synchronizers  6     0.036
==========================  ====  =====

Where the estimate went wrong
-----------------------------

The section "Clock gating and idle power" of *Karpathos-CORR specification*
counts about 7 pF switched at idle against about 40 pF for the core tree at
full load, doubled for the data paths, and so puts the idle ratio near 10%.
The switched capacitance was about right. The core's switching power at idle
is 1.864 mW, which is 9.4 pF at 1.2 V and 137.5 MHz, and the core tree's at
full load is 6.54 mW, or 33 pF. What the estimate left out:

- internal power of the cells. It is 5.08 of the 6.95 mW of the core at idle.
  A sg13g2_buf_16 takes 0.144 pJ a cycle inside (about 100 fF worth) against
  17 fF at its input, and a scan flop takes 6.0 uW at its clock pin (about
  30 fF worth) against 2.9 fF.
- the size of the always-on tree. The core has 77 buffers above its gates
  where the estimate had a trunk of four stages and a distribution of six, and
  the 308 ungated flops hang on 66 buffers of their own (19 branch, 47 leaves,
  6.6 flops a leaf).
- the readout and ring domains, 2.26 mW at idle, a quarter of it.
- the bench's ring at idle. The bench puts random bytes on ``ring_in_data``
  while ``ring_in_valid`` is low, and the node passes them down its
  pipeline. They reach the D pins of the 1,288 closed shadow registers of
  ``u_config_regs``, which take 0.514 mW with no clock, and the ring logic,
  0.32 mW. The same 1.24 mW is in the full-load run, because the workload
  does not use the ring either.

Causes, ranked
--------------

=  ==============================================================  =====  =====
#  cause (idle, route-3b)                                          mW     share
=  ==============================================================  =====  =====
1  core ungated registers with their branch and leaf buffers       4.032  43.7%
2  core distribution to gates only (61 buffers, 40 of them delay)  1.939  21.0%
3  ring side, of which random idle bytes about 0.85 mW             1.244  13.5%
4  readout side, nearly all of it ungated tree and registers       1.017  11.0%
5  core trunk and shared distribution                              0.565  6.1%
6  core gates, dummy loads and SRAM branch                         0.401  4.4%
=  ==============================================================  =====  =====

Options
-------

Each saving below changes idle (I) and full-load (F) power, and the ratio is
recomputed from 9.217 / 48.856 mW (18.87%). A saving that also lowers F gives
back part of its gain in the ratio.

=========================================  ========  ==========  ===============  ============
option (estimates from route-3b)           idle, mW  full, mW    ratio            points
=========================================  ========  ==========  ===============  ============
unit gates moved up to their branch roots  -2.07     -0.10       14.65%           -4.2
ungated leaves as sg13g2_buf_4             -1.07     -1.07       17.05%           -1.8
readout gated while its FIFO is empty      -0.62     0 to -0.34  17.61 to 17.73%  -1.3 to -1.1
ungated leaves as sg13g2_buf_8             -0.71     -0.71       17.68%           -1.2
every leaf as sg13g2_buf_4                 -1.07     -5.59       18.83%           -0.04
SRAM branch gated                          -0.07     +0.01       18.73%           -0.14
=========================================  ========  ==========  ===============  ============

Unit gates moved up. The 61 core buffers that feed only gates hang from six
branch roots, and each root serves two to four units (for example
``delaybuf_41_clk_core`` feeds 17 phase-bank gates, the gates of banks 4 and 6
and one frame-buffer gate). One gate at each root, enabled by the OR of the
enables below it, stops 1.94 mW at idle. One more on ``clkbuf_0_clk_rd`` and
one on ``clkbuf_0_clk_ring`` stop 0.03 and 0.12 mW. The eight new gates cost
about 2 uW each at their clock pins. The ring's root stays closed at full load
too, which takes 0.12 mW off F. This is the only option that brings the ratio
under 15% alone, with 0.35 points to spare. It puts a second gate level in
front of most gated flops, which the section "Clock gating and idle power"
priced at 0.25 ns of insertion. 40 of the 61 buffers behind the new roots are
delay buffers, so the gate's 0.26 to 0.33 ns could take the place of about
two of them in each branch. That was not checked. The enables must also reach
the root gates, which sit earlier in the tree than the unit gates.

Smaller leaves. From the typical Liberty at 0.1 ns input slew and 60 fF load, a
sg13g2_buf_8 takes 0.508 and a sg13g2_buf_4 0.258 of the internal energy of a
sg13g2_buf_16 (0.0732, 0.0372 and 0.144 pJ a cycle), and their inputs are 8.6
and 3.7 fF against 17.0 fF. With the input charge counted at the parent, a
leaf's power falls by 58% (buf_8) or 87% (buf_4) of its internal power. The
ungated leaves take 1.223 mW inside at idle (core 0.941, readout 0.235, ring
0.047), and the gated leaves another 5.169 mW at full load. Shrinking only the
ungated leaves helps the ratio. Shrinking every leaf saves 5.6 mW at full load
but leaves the ratio where it is. Slower leaf slews raise the flops' clock-pin
power a little, which is not counted here, and the clock-pin slew at typical
already misses its 150 ps on 21 pins, so buf_4 leaves need a slew check first.

Readout gate. Of the 57 ungated ``clk_rd`` flops, the 15 stages of the write
Gray-code synchronizer and the four reset and up flops must stay on to see the
FIFO fill. The other 38 (all of ``u_stream_out`` and the read pointers) can
stop while the FIFO is empty and ``m_axis_tvalid`` and padding are low. We
take 38/57 of the ungated readout tree and registers (0.925 mW), about
0.62 mW. In the workload window ``m_axis_tvalid`` is high 45% of the time, so
the gate could be closed up to 55% of that window as well, which is the range
given for F.

SRAM branch gate. The four sg13g2_buf_8 of the branch take 0.075 mW at idle.
The macros' own clock power at idle is 0.9 uW and counts as macro power, not
standard-cell power. Four gates in front of the four branch buffers save
about 0.07 mW. Each gate adds 0.26 to 0.33 ns at the slow corner, so the
branches must leave the trunk about two stages earlier to keep the
-0.8 ns SRAM offset.

The ring's random idle bytes are not among these options. Held bytes (a quiet
neighbour, or a node that keeps its data while ``ring_in_valid`` is low) would
take about 0.85 mW off both I and F, 17.43%, -1.4 points.

What was not checked
--------------------

- None of the options was built or timed. The figures are the table's and the
  Liberty's, and the ratios assume that the rest of the power does not move.
- The activity of gated clock nets comes from the Verilator SAIF through
  ``power_ratio``'s rewrite. The FIFO's two gate outputs show the same
  toggle count in the workload run, which we could not explain, so the
  readout's full-load duty is taken from ``m_axis_tvalid`` instead.
- The script was seen to fail on a truncated SAIF
  (``tests/cases/metrics/power_truncated.saif``, ``[ERROR STA-0169]`` and
  ``FAIL power breakdown``), on a missing parasitics file, and on the idle
  SAIF read under the wrong scope (0.0% of pins annotated). Its check that the
  parts add up to the design total was not seen to fail.
- Combinational cells are given to the unit that most of their loads belong
  to, followed forward to registers, gates, macros and ports. That is a
  convention, not a measurement, and it moves power between units but not
  between domains or in total.
