route-4: fitted wire estimates, a 100 um column gap and a sg13g2_buf_8 tree
=========================================================================

Route-4 is the whole flow from the RTL of commit c42bead with the settings
that the records rc-fit, gap-1 and cts-buffers chose: wire estimates fitted to
the extraction of route-3b for every stage (``LAYER_PARASITICS_FILE``), a
column gap of 100 um, trees of sg13g2_buf_8, and ``flow/clock_leaves.tcl``
after the tree. It took 40 minutes on 8 threads, 23 of them in detailed
routing, which ended with no markers.

The flow now reads what sign-off reads. Global routing repaired to -0.03 ns
with no slew or capacitance miss, and the flow's final report read +0.81 ns.
Sign-off's timing, clock and electrical checks on the unrepaired database
(``--only parasitics,corners,slack,clocks,electrical,routing,antenna,macros,
placement,grid,ir``) gave::

   FAIL  electrical   17 of 21 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_dump_ctrl.buffer_low[80]$_SDFF_PP0_/D 2.61 ns (at most 2.507)
   FAIL  slack        37 of 40 items passed
         fail hold/func/fast_1p32V_m40C: -0.000667 ns (at least 0), u_core.g_bank[7].u_bank.product_write[8]$_DFF_P_/Q to u_core.g_bank[7].u_bank.u_sram.u_macro/A_DIN[16]
   OPEN  clocks       20 of 22 items passed
         fail slew/func/typ_1p20V_25C: 153.75 ps (at most 150), u_core.g_lane[7].u_lane.product[13]$_DFF_P_/CLK; 1 of 6019 pins over

=========================================  ===================  ===================
figure (sign-off parasitics)               route-3b             route-4, no ECO
=========================================  ===================  ===================
setup, func, slow                          -0.220 ns, 14 ends   met
hold, fast                                 +0.036 ns            -0.0007 ns, 1 end
slew misses, slow                          79 pins              2 pins
capacitance misses, slow                   26 pins              none
fanout misses                              1                    none
clock-pin slew at typical                  285 ps, 21 pins      153.75 ps, 1 pin
clk_core skew outside the schedule         0.633 ns             0.706 ns
SRAM offsets against -0.8 ns               -0.82 to -0.96 ns    -0.62 to -0.98 ns
standard-cell area                         770,890 um2          740,108 um2
=========================================  ===================  ===================

The skew and SRAM offsets are the project's clock report at nominal
capacitance, as it read then (it now scales to sign-off's slow corner).

Two misses were left to the tree. The SRAM taps chosen on placement
estimates moved by up to 0.18 ns once routed, both ways (pairs 0 and 2 at
-0.62 ns, pairs 4 and 6 at -0.98 ns), and the register arrivals spread over
0.75 ns, because the tree builder balances its gated branches coarsely.
Global routing saw both, with the offsets about 8% and the skew about 19%
larger than extraction. ``flow/post_grt.tcl`` now moves each SRAM tap after
global routing to the tree net that routes nearest the plan
(``flow/sram_retap.tcl``), and puts delay buffers in front of the leaf
buffers whose registers are early (``flow/clock_balance.tcl``). Both scale
what they read by the ratios of this run.

Route-4 was built from the RTL before finding D2 and is not signed off.
