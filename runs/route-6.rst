route-6: the SRAM taps and early leaves set after global routing
================================================================

Route-6 is the hand-off database. It takes the placement and clock tree of
route-5 (the RTL with finding D2 fixed and the readout gate, on route-4's
flow) and runs global routing with ``flow/post_grt.tcl``, detailed routing,
the finish and then the ECO (``make eco``). Global routing to GDS took 39
minutes on 8 threads, 21 of them in detailed routing, and the ECO about 35.

After global routing the SRAM taps were read on global-route parasitics,
scaled by 0.92 as route-4 had measured::

   sram_retap: sram_clock_buffer_0 at -0.882 ns on clknet_leaf_19_clk_core
   sram_retap: sram_clock_buffer_0 on delaynet_63_clk_core, -0.802 ns
   sram_retap: sram_clock_buffer_1 at -0.904 ns on clknet_2_3_0_clk_core
   sram_retap: sram_clock_buffer_1 on clknet_2_3_0_clk_core, -0.904 ns
   clock_balance: 61 delay buffers in front of early leaves

Of the eight trials for buffer 1 none came nearer the plan, so the ECO puts a
delay buffer in front of it. Before the ECO the clock report at sign-off's
slow corner read 0.583 ns of skew outside the schedule, and banks 1 and 3 at
-0.955 ns, 155 ps from the plan.

The ECO found no setup, hold, slew or capacitance miss on the routed
database (setup +0.369 ns and hold +0.031 ns on its own extraction). It
delayed the SRAM tap of banks 1 and 3, split the clock leaves that cross an
SRAM row east of the front end (``flow/clock_split.tcl``), repaired hold to
its 50 ps margin, and routed 144 nets again in its first round and about a
dozen in its second.

A first ECO with the leaf split gave SIGNOFF FAIL on one item::

   FAIL  clocks       20 of 22 items passed
         fail slew/func/typ_1p20V_25C: 151.46 ps (at most 150), u_core.g_bank[5].u_bank.product_write[9]$_DFF_P_/CLK; 2 of 6020 pins over

Two product registers of bank 5 in the middle band shared a leaf with three
registers in channel B, and that leaf's input net already had 8 loads, so the
step had made the leaf a sg13g2_buf_16 in place of a twin. Those two
registers were also the latest of clk_core, so a buffer behind the leaf would
have broken the skew. The step now hangs the far registers' buffer on the
input of the leaf's parent, which brings them earlier, and the ECO was run
again. The figures of that final database are in *Karpathos-CORR release
notes*, section "Release 1.0", and were recorded in ``runs/signoff.csv`` at
commit 064087d.

=========================================  ===================  ===================
figure                                     route-4, no ECO      route-6 with ECO
=========================================  ===================  ===================
setup, func, slow (sign-off)               met                  +0.379 ns
hold, fast (sign-off)                      -0.0007 ns, 1 end    +0.054 ns
slew, capacitance, fanout misses           2, 0, 0              0, 0, 0
clock-pin slew at typical                  153.75 ps, 1 pin     125.6 ps
clk_core skew outside the schedule (slow)  0.706 ns (nominal)   0.568 ns
SRAM offsets against -0.8 ns (slow)        -0.62 to -0.98 ns    -0.797 to -0.902 ns
idle over full-load cell power             not run              14.81%
=========================================  ===================  ===================

The whole sign-off of this database gives SIGNOFF PASS (29 checks), and the
release run gives SIGNOFF PASS (30 checks, the record included). Every
project measurement passes: insertion 2.267, 1.316 and 1.542 ns, hold buffers
0.30% of the cell area, idle power 5.97 mW against 40.30 mW at full load.
