route-1: first routed database
==============================

Run route-1 took the tree of cts-1 through global routing (grt-2: Metal2 0.5,
Metal3 0.3, Metal4 and Metal5 0.15), detailed routing on 8 threads, fill and
the final report, and gave the first ``6_final.odb`` and ``6_final.gds``. The
SRAM GDS is merged into it (eight instances of the macro cell). Global routing
had no overflow, none in the column gap either, and its repair ended at
+0.004 ns setup and +0.051 ns hold. Detailed routing went from 16,563
violations after the first pass to none in about 20 minutes.

The sign-off run on it (``build/signoff/full``) failed on slack, electrical
and clocks::

   FAIL  electrical   3 of 19 items passed
         fail slew/func/slow_1p08V_125C: 263 pins over; worst u_core.g_lane[7].u_lane.product[1]$_DFF_P_/D 5.41 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 113 pins over; worst u_core.u_corr_ctrl.dump_slot_address[1]$_DFF_P_/Q 872.2 fF (at most 600)
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_core.u_dump_ctrl.queue_clock/X 16 (at most 8)
   FAIL  slack        34 of 39 items passed
         fail setup/func/slow_1p08V_125C: -2.5924 ns (at least 0), u_core.u_dump_ctrl.land_zero[3]$_DFFE_PN0N_/Q to u_core.u_dump_ctrl.buffer_low[83]$_SDFF_PP0_/D; 75 of 12603 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.13003 ns (at least 0), u_core.g_lane[0].u_lane.product[4]$_DFF_P_/Q to u_core.u_operand_xbar.operand_a[8]$_DFF_P_/SCD; 1 of 11968 endpoints miss
   FAIL  clocks       20 of 22 items passed
         fail slew/func/typ_1p20V_25C: 296.96 ps (at most 150), u_core.g_bank[4].u_bank.read_data[31]$_DFF_P_/CLK; 35 of 6019 pins over

The project's clock report on the same database (``make clock-report``, with
the flow's extracted parasitics) failed on skew::

   clk_core   4464 registers  mean 1.908 ns  insertion 2.550 ns (u_core.u_operand_xbar.operand_b[10]$_DFF_P_/CLK)
   clk_core   4464 sinks outside the schedule  skew 0.961 ns (earliest u_core.u_phase_bank.selected_rate[30]$_DFF_P_/CLK)
   FAIL clk_core: skew outside the schedule 0.961 ns over 0.6 ns

Diagnosis
---------

The logic between the middle band and the two channels crosses a row of SRAMs
either through the 40 um column gap (Metal2 and Metal4 only) or around the west
end of the array. About 90 nets use the gap beside each of rows 1 and 2, more
than twice the 40 a side that finding R11 of *Design review* expected, because
the placer puts each lane's logic in the middle band and its product registers
in the channel of its bank. The global router sent what did not fit around the
west end, for example::

   u_core.g_lane\[7\].u_lane.product_real\[1\]
   612000 1051200 1404000 1058400 Metal5
   662400 820800 1432800 828000 Metal5

That net joins two pins 210 um apart with about 1.6 mm of Metal5 and extracts at
0.37 pF. The platform's Metal5 capacitance is half that of Metal4, so repair
after global routing estimated 0.14 pF and left a sg13g2_xnor2_1 driving it.
The same detours carry the setup misses of the dump buffer and the capacitance
misses of the slot address. The skew comes from the tree: an arm of the lanes'
branch runs from the middle band through the gap into channel A on Metal2 and
Metal3 with 0.51 pF of wire, and its leaf stage takes 0.67 ns.

Fixes
-----

- Clock nets are routed on Metal4 and Metal5, whose resistance per um is a
  quarter of Metal2's, and the tree is built and the SRAM taps chosen with that
  wire (``flow/pre_cts.tcl``, ``flow/pre_grt.tcl``).
- Global routing gives Metal2 and Metal3 0.3 and Metal4 none, so that more nets
  fit the gap. In a trial on the tree database, nets routed over twice their
  pins' span fell from 396 to 237.
- Metal5 is estimated with Metal4's capacitance after global routing, so that
  repair sees the remaining detours.
- A timing ECO on the routed database (``flow/eco.tcl``) repairs slew,
  capacitance, setup and hold on extracted parasitics and splits clock buffers
  over the fanout limit.

These went into run route-3.
