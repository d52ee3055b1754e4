Karpathos-CORR integration notes
================================

Karpathos-CORR is delivered as one hardened block, ``karpathos_corr``, of
2,101.44 x 1,326.78 um with eight SRAMs inside. These notes give what a chip
integrator needs beyond *Karpathos-CORR interface*. The hand-off database
is that of run route-15 (release 2.2), a new layout of the RTL closed with
``clk_core`` at 6.6667 ns, with the block's own fill and the ECO's closing
rounds (run record route-15). Figures are read on route-15 unless a section
names another run. Figures that rest on the SRAM's Liberty, an abstract
timing model whose power is read at typical only, are marked as estimates.

Release 2.2
-----------

Release 2.2 is a new layout of the RTL at 150 MHz, run route-15. The RTL
differs from release 2.1 in two ways. Four units (``async_fifo``,
``phase_bank``, ``frame_buffer`` and ``dump_ctrl``) were changed to save
power, and each is proved equal to its release 2.1 copy at its ports
(*Karpathos-CORR verification*, section "Release 2.2"). The status read in
``config_xfer`` is repaired (*Karpathos-CORR interface*, section "Where
requests meet"). The footprint and the pins are release 1.3's, as in
releases 2.0 and 2.1, and sign-off's ``frozen`` check finds 0 changes in
ports, pins, pin order and outline on route-15. The clock tree, the
placement, the routing and the fill are new. Sign-off gave SIGNOFF PASS
with 30 checks on route-15, with +0.268 ns of setup slack (``func``, slow)
and +0.033 ns of hold slack.

Interface change in release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 changes the block's port timing. The chip closed its timing
against the views of release 2.1, and the views of route-15 move beyond
the 50 ps that ``make compare-views`` allows. On route-15 it finds 1,330
arc tables and 6 reference arrivals more than 50 ps from release 2.1
(``scripts/compare_views.py`` against ``scripts/views_release_2.1.csv``).
The block still meets every port budget of its constraints, since
sign-off passed on route-15, but the chip must time the block again with
the release 2.2 views.

The reference registers' clock arrivals moved as below, in ns, the view of
route-15 less release 2.1. Only ``clk_core`` moves beyond 50 ps, at slow
(early and late) and at typical (late), in both modes. The arrivals
themselves are given in the section "Port timing".

=====  ===============  ========  ==========  =========  ========================================================
mode   corner           clock     early (ns)  late (ns)  reference register
=====  ===============  ========  ==========  =========  ========================================================
func   fast_1p32V_m40C  clk_core  +0.0438     +0.0483    ``u_core.u_stream_in.dropped_frames[2]$_DFFE_PN0P_/CLK``
func   fast_1p32V_m40C  clk_rd    -0.0056     -0.0061    ``u_core_up_at_read.stage[1]$_DFF_PN0_/CLK``
func   fast_1p32V_m40C  clk_ring  -0.0044     -0.0049    ``u_config_regs.shadow_rate[339]$_DFF_P_/CLK``
func   slow_1p08V_125C  clk_core  +0.0622     +0.0688    ``u_core.g_lane[2].u_lane.product[9]$_DFF_P_/CLK``
func   slow_1p08V_125C  clk_rd    -0.0396     -0.0437    ``u_fifo.read_data[2]$_DFF_PN0_/CLK``
func   slow_1p08V_125C  clk_ring  -0.0081     -0.0089    ``u_config_regs.shadow_phase[252]$_DFF_P_/CLK``
func   typ_1p20V_25C    clk_core  +0.0491     +0.0543    ``u_core.u_stream_in.channel_count[14]$_DFFE_PN0P_/CLK``
func   typ_1p20V_25C    clk_rd    -0.0176     -0.0195    ``u_fifo.u_write_gray_sync.stage[11]$_DFF_PN0_/CLK``
func   typ_1p20V_25C    clk_ring  -0.0054     -0.0060    ``u_ring_node.stage_valid[7]$_DFF_PN0_/CLK``
shift  fast_1p32V_m40C  clk_core  +0.0438     +0.0483    ``u_core.u_stream_in.dropped_frames[2]$_DFFE_PN0P_/CLK``
shift  fast_1p32V_m40C  clk_rd    -0.0056     -0.0061    ``u_core_up_at_read.stage[1]$_DFF_PN0_/CLK``
shift  fast_1p32V_m40C  clk_ring  -0.0044     -0.0049    ``u_config_regs.shadow_rate[339]$_DFF_P_/CLK``
shift  slow_1p08V_125C  clk_core  +0.0622     +0.0688    ``u_core.g_lane[2].u_lane.product[9]$_DFF_P_/CLK``
shift  slow_1p08V_125C  clk_rd    -0.0396     -0.0437    ``u_fifo.read_data[2]$_DFF_PN0_/CLK``
shift  slow_1p08V_125C  clk_ring  -0.0081     -0.0089    ``u_config_regs.shadow_phase[252]$_DFF_P_/CLK``
shift  typ_1p20V_25C    clk_core  +0.0491     +0.0543    ``u_core.u_stream_in.channel_count[14]$_DFFE_PN0P_/CLK``
shift  typ_1p20V_25C    clk_rd    -0.0176     -0.0195    ``u_fifo.u_write_gray_sync.stage[11]$_DFF_PN0_/CLK``
shift  typ_1p20V_25C    clk_ring  -0.0054     -0.0060    ``u_ring_node.stage_valid[7]$_DFF_PN0_/CLK``
=====  ===============  ========  ==========  =========  ========================================================

The arc tables beyond 50 ps are listed below by port, with a bus taken as
one port. The count is over all six views, and the largest difference
over every mode and corner is given with the view where it occurs. A
positive difference is a larger value in the release 2.2 view: a longer
setup or hold constraint, a later output or a later clock arrival.

================  ===========  ===================  =============  ============  =====================
port              related pin  timing type          tables beyond  largest (ns)  at
================  ===========  ===================  =============  ============  =====================
clk_core                       min_clock_tree_path  6              +0.0613       func slow_1p08V_125C
clk_rd                         max_clock_tree_path  10             -0.1354       func slow_1p08V_125C
m_axis_tdata[*]   clk_rd       rising_edge          42             -0.4365       func slow_1p08V_125C
m_axis_tlast      clk_rd       rising_edge          4              -0.0523       func slow_1p08V_125C
m_axis_tready     clk_rd       hold_rising          12             -0.6579       func slow_1p08V_125C
m_axis_tready     clk_rd       setup_rising         12             +1.1204       func slow_1p08V_125C
m_axis_tvalid     clk_rd       rising_edge          12             +0.7689       func slow_1p08V_125C
ring_in_data[*]   clk_ring     hold_rising          46             -0.2266       func slow_1p08V_125C
ring_in_data[*]   clk_ring     setup_rising         96             +1.5498       shift slow_1p08V_125C
ring_in_valid     clk_ring     setup_rising         12             +1.3649       func slow_1p08V_125C
ring_out_data[*]  clk_ring     rising_edge          28             +0.2945       shift slow_1p08V_125C
ring_out_valid    clk_ring     rising_edge          6              -0.0702       func slow_1p08V_125C
rst_core_n        clk_core     setup_rising         6              +0.3457       shift slow_1p08V_125C
rst_core_n        clk_rd       setup_rising         12             -0.2670       func slow_1p08V_125C
rst_core_n        clk_ring     setup_rising         12             -0.2544       func slow_1p08V_125C
rst_rd_n          clk_core     setup_rising         10             +0.1459       func slow_1p08V_125C
rst_rd_n          clk_rd       setup_rising         3              +0.1497       func slow_1p08V_125C
rst_ring_n        clk_ring     setup_rising         5              -0.4045       shift slow_1p08V_125C
s_axis_tdata[*]   clk_core     hold_rising          302            -0.3826       func slow_1p08V_125C
s_axis_tdata[*]   clk_core     setup_rising         298            -0.4657       func slow_1p08V_125C
s_axis_tlast      clk_core     hold_rising          10             -0.2923       func slow_1p08V_125C
s_axis_tlast      clk_core     setup_rising         6              +0.1949       func slow_1p08V_125C
s_axis_tready     clk_core     rising_edge          2              +0.0573       func slow_1p08V_125C
s_axis_tuser[*]   clk_core     hold_rising          24             -0.4607       func slow_1p08V_125C
s_axis_tuser[*]   clk_core     setup_rising         14             -0.1864       shift slow_1p08V_125C
s_axis_tvalid     clk_core     hold_rising          4              +0.0932       func slow_1p08V_125C
s_axis_tvalid     clk_core     setup_rising         6              +0.5971       func slow_1p08V_125C
scan_in[*]        clk_core     hold_rising          66             -0.4964       func slow_1p08V_125C
scan_in[*]        clk_core     setup_rising         76             +0.5860       func slow_1p08V_125C
scan_in[*]        clk_rd       hold_rising          12             +0.2150       func slow_1p08V_125C
scan_in[*]        clk_rd       setup_rising         12             -0.2472       func slow_1p08V_125C
scan_in[*]        clk_ring     hold_rising          30             -0.3552       func slow_1p08V_125C
scan_in[*]        clk_ring     setup_rising         30             +0.3627       func slow_1p08V_125C
scan_out[*]       clk_core     rising_edge          86             -0.3282       shift slow_1p08V_125C
scan_out[*]       clk_ring     rising_edge          18             +0.2776       func slow_1p08V_125C
================  ===========  ===================  =============  ============  =====================

``make compare-views`` still prints this comparison with release 2.1, and
then holds the views to release 2.2's own table,
``scripts/views_release_2.2.csv``, which ``scripts/views_table.py``
generates from route-15's views. On route-15 every port arc and reference
arrival of the six views is within 50 ps of that table.

Release 2.1: block fill
-----------------------

Release 2.1 is release 2.0's RTL, floorplan, pins and clock plan at 150 MHz
with the block's own fill (run route-12). The footprint, the pins and the
port timing are those of release 2.0 below. Release 2.2 keeps the fill,
made again on its own layout.

Fill band and TopMetal2
~~~~~~~~~~~~~~~~~~~~~~~

The block carries metal fill on Metal1 to Metal5 and TopMetal1, and Activ
and GatPoly fill outside its cells. The chip's fill must not enter the
block's outline. A band along the outline stays free of fill. ``make
check-fill`` measures it on the GDS and counts TopMetal2 shapes. On
route-15's GDS:

===================  ===========================  ==============================
layers               band, measured on the GDS    needed by the kit's fill rules
===================  ===========================  ==============================
Metal1 to Metal5     10.08 um (the core margin)   0.42 um (MFil.c)
TopMetal1            10.08 um                     3.00 um (TM1Fil.c)
Activ                1.10 um                      1.10 um (AFil.c)
GatPoly              1.44 um                      1.10 um (GFil.d)
===================  ===========================  ==============================

So a chip wire at its minimum space from the block's obstruction, or a chip
cell abutting the outline, meets the fill rules. The LEF of route-15
states the bands in a comment under the macro: 10.08 um on the metal
layers and 1.10 um on Activ and GatPoly.

The block draws nothing on TopMetal2, which is left to the chip, so its
TopMetal2 density is 0%. On the block alone the kit's density rules
therefore fail only TM2.c (minimum global TopMetal2 density, 25%). On
route-15 sign-off's density run finds that one failure and passes every
other density rule (*Karpathos-CORR specification*, section "Fill"). For
the block's area to meet TM2.c on its own, the chip must place at least
697,000 um2 of TopMetal2 over it (25% of 2,788,149 um2), which the chip's
TopMetal2 fill and power grid give. TM2.d (maximum, 70%) is the chip's too.

Timing with the fill
~~~~~~~~~~~~~~~~~~~~

Sign-off's extraction, and the SPEF in the views, do not see the fill
shapes. The fill is in the database before the ECO's closing rounds, which
time it as grounded metal, and ``make fill-timing`` times every endpoint of
the final layout in both modes at every corner with two extractions of the
project's own: the fill grounded (setup, slew, insertion, power) and the
fill on the clock nets alone (hold, skew). On route-15 every target holds
with the fill. The largest changes against the extraction without fill are
-0.197 ns of setup at the slow corner in ``func`` (+0.268 to +0.071 ns),
+0.149 ns of ``clk_core`` insertion (2.322 ns), +3.1 ps of clock-pin slew
(122.6 ps) and +0.78 mW of full-load power (38.05 mW). In ``shift`` the
setup slack at slow falls by 0.166 ns, to +1.419 ns. The chip should time
the block with its own fill-aware extraction of the block's GDS, or allow
0.25 ns on the block's setup paths at the slow corner.

The fill also blocks a later metal-only change. Such an ECO must take out
the fill shapes around the nets that it routes and put fill back to the
same rules.

Release 2.0 at 150 MHz
----------------------

Release 2.0 runs ``clk_core`` at 150 MHz (6.6667 ns). It has release 1.3's
function (``PADDED_WORDS`` saturates), LANES = 8 and the same eight SRAMs.
``clk_rd`` stays at 10 ns, ``clk_ring`` at 50 ns and the scan clock at
40 ns, and every port budget in ns is unchanged.

Footprint
~~~~~~~~~

The layout is new, but the footprint is release 1.3's: the same die of
2,101.44 x 1,326.78 um, the same core of 2,081.28 x 1,304.10 um, and the
same pins with their names, layers, shapes and order. Sign-off's
``frozen`` check compares ports, pins, pin order and outline with release
1.3's layout, rebuilt from commit 3c0fad3 (``make release-1.3``), and finds
0 changes in each on route-11, as it does on route-15 for release 2.2.
The pin tables below are unchanged. ``make check-footprint-fails`` moves the pin of ``m_axis_tlast`` by one track on a
copy of the final database and expects the ``frozen`` check to fail. On
route-11 it fails as it must::

   FAIL  frozen       3 of 4 items passed, 58 s
        fail pins: 1 changes: m_axis_tlast (was Metal3 2100.64 585.38 2101.44 585.58, is Metal3 2100.64 585.8 2101.44 586.0)

Back-pressure threshold
~~~~~~~~~~~~~~~~~~~~~~~

The readout still drains one word per 10 ns, so a dump of 576 words takes
864 core cycles at 150 MHz, against 792 at 137.5 MHz. An integration runs
without holding the input stream only from L = 11 frames per channel
(4L x 18 + 72 >= 864), where releases 1.0 to 1.3 needed 10. At L = 10 every
integration waits for the dump and takes about 864 cycles in place of 792.
The derivation is in *Karpathos-CORR specification*, section "Throughput".

Crossing and reset-pin bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every clock crossing and the three reset pins are bounded by
``set_max_delay -ignore_clock_latency 6.0`` with a hold false path, in
``func`` and in ``shift``, in place of the 7.0 ns of release 1.3. The bound
stays below the 6.6667 ns core period, so two changes of a Gray pointer one
core cycle apart keep their order. The flow places and routes against
5.5 ns, which keeps 0.5 ns for extraction. The chip SDC should keep the
6.0 ns bounds and must not put the clocks in exclusive or asynchronous
groups.

==========================  ===========  ============  ========================
ports                       clock        release 1.3   release 2.0
==========================  ===========  ============  ========================
``s_axis_*``                clk_core     2.9 ns        2.9 ns
``m_axis_*``                clk_rd       5.0 ns        5.0 ns
``ring_*``                  clk_ring     20 ns         20 ns
``scan_in``, ``scan_out``   chain's own  2.9 ns        2.9 ns
``rst_*``                   none         7.0 ns bound  6.0 ns bound, both modes
==========================  ===========  ============  ========================

The budgets are those of ``func``. In ``shift`` every port's budget stays
10 ns against the 40 ns scan clock.

The worst path of each crossing and of the reset pins against its 6.0 ns
bound on run route-15 is below, as slack in ns. The figures come from
``make timing-classes`` (``scripts/timing_classes.tcl``) with the final
extracted parasitics, the capacitance scaled by 1.12, 1 and 0.88 as
sign-off scales it. The crossings time the same in both modes, because the
bound leaves the clock latency out and the data paths do not change.

==============================  ===========  ===========  ===========  ===========  ===========  ===========
path                            func, slow   func, typ    func, fast   shift, slow  shift, typ   shift, fast
==============================  ===========  ===========  ===========  ===========  ===========  ===========
``clk_core`` to ``clk_rd``      +3.425       +4.501       +5.087       +3.425       +4.501       +5.087
``clk_rd`` to ``clk_core``      +4.851       +5.328       +5.570       +4.851       +5.328       +5.570
``clk_ring`` to ``clk_core``    +2.226       +3.742       +4.576       +2.226       +3.742       +4.576
``clk_core`` to ``clk_ring``    +4.801       +5.310       +5.577       +4.801       +5.310       +5.577
reset pins                      +4.339       +5.040       +5.422       +1.585       +3.409       +4.407
==============================  ===========  ===========  ===========  ===========  ===========  ===========

The worst crossing at every corner is ``restart`` of the shadow registers
(``u_config_regs.restart``) into the stream input's counters, 10 cell
stages, qualified by the commit handshake. In ``func`` the worst reset-pin
path is ``rst_core_n`` into the readout's two-flop sampler
(``u_core_up_at_read.stage[1]``). In ``shift`` ``test_mode`` takes
``rst_ring_n`` past its synchronizer and through the ring's shadow clear to
the enable of the clock gate ``u_config_regs.g_shadow[24].u_rate_gate``,
12 stages with +1.585 ns at slow, the least margin of any bounded path in
the block. Sign-off reads the same figures for this path in ``shift``
(setup, +1.585, +3.409 and +4.407 ns). Its worst recovery check in
``shift``, from ``rst_core_n`` to the asynchronous reset of
``u_core.g_bank[4].u_bank.write_enable``, keeps +2.355 ns at slow.

Power
~~~~~

At 150 MHz the block takes 90.0 mW at full load and 3.18 mW idle on
route-11 (``make metric-power``, section "Power" below), against 84.4 and
2.81 mW of release 1.3 at 137.5 MHz (run padded-words-1). About 75 mA is
drawn from 1.2 V at full load (estimate).

Release 1.3
-----------

Release 1.3 made ``PADDED_WORDS`` (register ``WORDS``, bits 31:16)
saturate at 65535 like the other event counters, as a change in the metal
and via layers of release 1.2's database that took one spare cell
(``spare_50_mux2``). It stays buildable from commit 3c0fad3, and its masks
and spare use are given in run record padded-words-1. Release 2.0 is a new
layout of the same function, so no spare is used and its spare list has
none taken.

Views
-----

``make views``, which ``make signoff`` runs, writes the views into
``build/views`` from the ``6_final`` database of the flow, so they follow
whichever database is there. None of them is committed. The views below
were written from the final database of route-15 by ``make views`` at
d86ab39, whose clock-to-output arcs take each output's own launching
registers (section "Timing model"). Their port timing is not release 2.1's
(section "Interface change in release 2.2").

=====================================  ===========================================================
file                                   content
=====================================  ===========================================================
``karpathos_corr.gds``                 layout, SRAMs merged
``karpathos_corr.lef``                 abstract: pins, supply straps and an obstruction of the
                                       whole outline on Metal1 to TopMetal1
``karpathos_corr.v``                   flat netlist
``karpathos_corr_<corner>.lib``        timing model of ``func`` at slow_1p08V_125C, typ_1p20V_25C and
                                       fast_1p32V_m40C, each written with only its own corner loaded
``karpathos_corr_shift_<corner>.lib``  timing model of ``shift`` at the same corners
``karpathos_corr_<corner>.spef``       parasitics of one OpenRCX extraction with the sign-off cut
                                       resistances, capacitance scaled by 1.12, 1 and 0.88
``karpathos_corr_func.sdc``,           constraints of both modes, written out by the timer with the
``karpathos_corr_shift.sdc``           reference register of each clock named
``skew_schedule.csv``                  SRAM clock schedule with the offsets achieved at slow
``karpathos_corr_<corner>.slack``      the block's own worst slack per port and clock
``karpathos_corr_pins.rst``            the pin tables below
=====================================  ===========================================================

The Liberty models are written from constraints without ``set_driving_cell``,
because ``write_timing_model`` would fold the driver into every arc. Their
accuracy is given in the section "Timing model".

Pins
----

Signal pins are 0.2 um wide and 0.8 um deep, at the die edge. The supply
pins are the vertical TopMetal1 straps of the block's grid. Nothing of the
block is drawn on TopMetal2, which is left to the chip grid. The tables are
generated by ``scripts/pin_table.tcl`` from the database of run route-15
(``karpathos_corr_pins.rst`` of the views) and pasted here. They are the
same as release 1.3's. Positions count from the die's lower left corner.

=====  ==========  ======================  =========  =====  ====================
edge   layer       port                    direction  pins   position (um)
=====  ==========  ======================  =========  =====  ====================
west   Metal3      s_axis_tvalid           input      1      570.36
west   Metal3      s_axis_tready           output     1      575.40
west   Metal3      s_axis_tlast            input      1      580.44
west   Metal3      s_axis_tuser[1:0]       input      2      585.48 to 590.52
west   Metal3      s_axis_tdata[31:0]      input      32     595.56 to 751.80
east   Metal3      m_axis_tvalid           output     1      575.40
east   Metal3      m_axis_tready           input      1      580.44
east   Metal3      m_axis_tlast            output     1      585.48
east   Metal3      m_axis_tdata[31:0]      output     32     590.52 to 746.76
north  Metal2      ring_in_data[7:0]       input      8      236.16 to 276.48
north  Metal2      ring_in_valid           input      1      282.24
north  Metal2      ring_out_valid          output     1      288.00
north  Metal2      ring_out_data[7:0]      output     8      293.76 to 334.08
south  Metal2      scan_out[11:0]          output     12     381.60 to 444.96
south  Metal2      scan_in[11:0]           input      12     450.72 to 514.08
south  Metal2      scan_en                 input      1      519.84
south  Metal2      test_mode               input      1      525.60
south  Metal2      rst_ring_n              input      1      531.36
south  Metal2      rst_rd_n                input      1      537.12
south  Metal2      rst_core_n              input      1      542.88
south  Metal2      clk_ring                input      1      548.64
south  Metal2      clk_rd                  input      1      554.40
south  Metal2      clk_core                input      1      560.16
=====  ==========  ======================  =========  =====  ====================

======  ==========  =======  ==========  ==========  ======================  ====================
supply  layer       straps   width (um)  pitch (um)  x (um)                  y (um)
======  ==========  =======  ==========  ==========  ======================  ====================
VSS     TopMetal1   28       2.20        75.60       27.88 to 2069.08        10.71 to 1315.66
VDD     TopMetal1   27       2.20        75.60       65.68 to 2031.28        11.12 to 1316.07
======  ==========  =======  ==========  ==========  ======================  ====================

Every strap lies on the 75.6 um pitch and runs the height of the block in
one piece. The SRAM array supply joins ``VDD`` inside the block.

Clocks
------

The three clocks are asynchronous to each other. Inside the block every
crossing is a synchronizer or data qualified by one, and the SDC bounds each
crossing with ``set_max_delay -ignore_clock_latency 6.0`` and a hold false
path. The chip SDC should keep these bounds and must not put the clocks in
exclusive or asynchronous groups, which would remove them.

The figures below are those of run route-15, from the clock report of
``make metric-clocks`` at slow and, for the mean at fast, from the views'
timing at fast. The mean is the mean clock arrival at the block's
registers, counted from the clock edge at the input of the sg13g2_buf_8
that the SDC puts on each clock pin. The latest sink and the skew are at
slow, outside the SRAM schedule.

=============  ==========  =================  ===========  ===========  ============
clock          period      mean, slow / fast  latest sink  skew, slow   registers
=============  ==========  =================  ===========  ===========  ============
``clk_core``   6.6667 ns   1.953 / 0.826 ns   2.173 ns     0.431 ns     4,465
``clk_rd``     10 ns       1.234 / 0.536 ns   1.274 ns     0.081 ns     89
``clk_ring``   50 ns       1.365 / 0.571 ns   1.531 ns     0.319 ns     1,467
=============  ==========  =================  ===========  ===========  ============

The slow figures use the slow parasitics, with the capacitance scaled by
1.12 as sign-off scales it (0.88 for the mean at fast). Every skew is
within its limit of 0.6 ns and the 0.55 ns kept at hand-off, and every
insertion delay is within its limit of 2.7 ns. The spare flip-flops are not counted, because their clock pins are
tied low. The worst clock-pin slew at the typical corner, over registers,
clock gates and SRAMs, is 119.5 ps at the clock gate
``u_core.u_phase_bank.u_bank_gate`` (``make fill-timing``, extraction
without fill). Sign-off, which counts the 6,021 register clock pins, reads
108.86 ps. The limit is 140 ps at hand-off and 150 ps in sign-off. With
the fill these become 2.322, 1.378 and 1.577 ns of insertion, 0.496 ns of
``clk_core`` skew and 122.6 ps (section "Timing with the fill").

The 16 SRAM clock pins are clocked early on a skew schedule, planned at
-0.8 ns against the mean ``clk_core`` arrival. The schedule is internal to
the block and needs nothing from the chip. The offsets achieved at slow, from
``skew_schedule.csv`` of route-15, are:

==============  ================
banks           achieved (ns)
==============  ================
0, 2, 4, 6      -0.801 to -0.804
1, 3            -0.773
5, 7            -0.868
==============  ================

A_CLK and B_CLK of each bank differ by less than 1 ps. Every pin lies
within 68 ps of the plan (47 ps with the fill), against a limit of
150 ps. The hold and access margins that the offsets buy rest on the
SRAM's Liberty and are estimates.

Port timing
-----------

The port budgets of the SDC count from a reference register of each clock,
the one whose clock arrival is nearest the mean. The views' SDC names that
register. At the block's own clock pin the budgets move by the reference
register's arrival. An input must arrive within its budget plus the late
arrival after the clock edge at the pin, and not before the early arrival.
An output's delay outside the block is its budget less the early arrival
(setup) or the late arrival (hold).

==========================  =====  ============  ============  ============  =======
ports                       edge   clock         budget        driver        load
==========================  =====  ============  ============  ============  =======
``s_axis_*``                west   clk_core      2.9 ns        sg13g2_buf_4  10 fF
``m_axis_*``                east   clk_rd        5.0 ns        sg13g2_buf_4  50 fF
``ring_*``                  north  clk_ring      20 ns         sg13g2_buf_4  10 fF
``scan_in``, ``scan_out``   south  chain's own   2.9 ns        sg13g2_buf_4  10 fF
``rst_*``                   south  none          6.0 ns bound  sg13g2_buf_4
``clk_*``                   south                              sg13g2_buf_8
``test_mode``, ``scan_en``  south  static        held at 0     sg13g2_buf_4
==========================  =====  ============  ============  ============  =======

The budgets are those of ``func``, each for inputs and outputs alike, with
the driver on the inputs and the load on the outputs. Every clocked port has
a minimum of 0 ns and so keeps a hold check. The reset pins have no clock.
Their paths into the synchronizers are bounded by ``set_max_delay
-ignore_clock_latency 6.0``, with no hold check. In ``shift`` every port's
budget is 10 ns against the 40 ns scan clock.

The reference registers' clock arrivals (early, late) are below. Like the
means, they count from the input of the sg13g2_buf_8 on the clock pin and
so include its delay. They are route-15's, read with sign-off's set-up
when ``make views`` writes the views (``karpathos_corr_<corner>.slack``).
The ``clk_core`` arrivals are later than release 2.1's (section "Interface
change in release 2.2").

=============  ================  ================
clock          slow (ns)         fast (ns)
=============  ================  ================
``clk_core``   1.8559, 2.0513    0.7846, 0.8671
``clk_rd``     1.1670, 1.2899    0.5105, 0.5643
``clk_ring``   1.2970, 1.4335    0.5420, 0.5990
=============  ================  ================

For example, at slow an ``s_axis_tdata`` bit must reach its pin within
2.9 + 2.0513 = 4.9513 ns of the ``clk_core`` edge at the block's pin, and
not before 1.8559 ns.

Port paths into clock-gate enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port path into a clock-gate enable has less room than one into a
register, because the gate's clock pin arrives early (finding S4 in
*Design review*). The timing-class script times the port paths into each
of the 170 gate enables on route-15. In ``func`` four gates are reached
from a port, at every corner:

===========================================  ===============  ==========  ==========  ==========
gate enable                                  from             slow (ns)   typ (ns)    fast (ns)
===========================================  ===============  ==========  ==========  ==========
``u_core.u_front_gate``                      s_axis_tvalid    +0.272      +1.582      +2.291
``u_core.u_stream_in.u_control_gate``        s_axis_tvalid    +1.622      +2.366      +2.799
``u_fifo.u_read_data_gate``                  m_axis_tready    +0.826      +2.408      +3.273
``u_config_xfer.u_snapshot_ring_gate``       ring_in_data[6]  +24.587     +26.170     +27.059
===========================================  ===============  ==========  ==========  ==========

The worst is the front end's gate, five stages from ``s_axis_tvalid``,
with +0.272 ns at slow. The enable stays combinational, and neither the
first beat nor ``s_axis_tready`` changes. This is the least margin of any
input path, and sign-off reads the same figure. The worst setup slack of the block,
+0.268 ns at slow, is inside the block, from ``u_read_up_at_core.q`` to the
enable of the dump control's clock gate
(``u_core.u_dump_ctrl.u_control_gate``).

In ``shift`` 69 gates are reached: the same four against the 10 ns budget
(+24.887 ns or more at slow), and 65 gates of ``u_config_regs`` from
``rst_ring_n`` through the reset bypass, bounded at 6.0 ns. The worst of
these is ``u_config_regs.g_shadow[24].u_rate_gate``, 12 stages, with
+1.585 ns at slow, +3.409 ns at typical and +4.407 ns at fast.

Timing model
------------

The Liberty views hold the boundary arcs only: setup and hold at each
input, clock to output at each output, and the insertion of each clock,
one view per mode and corner. ``write_timing_model`` takes no derate and
sees its clock and data pins driven into a lumped capacitance, so ``make
views`` rewrites the input setup and hold constraints from the block's own
derated timing, gives the reset pins no clock term (their bound leaves the
clock latency out), and folds into every arc the difference between the
named driver's delay into the model's pin and into the block's extracted
net (at most 44 ps on route-15, on ``clk_core`` at slow). The views hold
for the drivers that the hand-off SDC names (sg13g2_buf_8 on clocks,
sg13g2_buf_4 on data).

The clock-to-output arcs of each output take the driver difference at
the clock pins of the registers that launch it, since a clock's registers
spread over about 9 ps of it at the fast corner.

``make check-liberty`` compares every port arc of each view with
sign-off's own timing of the same database, in both modes at every corner,
and fails where the model reads more than 5 ps more slack than sign-off.
Bounded reset paths to pins that no clock reaches (antenna diodes on the
reset nets) are compared with sign-off's report but not with the model,
whose constraints all relate to a clock. On route-15 every one of the 462
arcs of each view is within the tolerance, the largest excess being
2.3 ps at slow and typical and 2.1 ps at fast, in both modes. ``make
check-liberty-fails`` makes ``m_axis_tvalid`` 0.5 ns late in a copy of
each slow view and sees the check reject it, on route-15 too.

``make check-views`` instantiates the ``func`` model in a one-instance top
and compares the worst slack per port and clock with the block's own
timing. It also rejects a copy of the slow Liberty without
``m_axis_tlast``. On route-15 it passes and gives, in ns:

======  ==========  ============  ============  ============  ============  ============  ============
check   clock       model, slow   block, slow   whole, slow   model, fast   block, fast   whole, fast
======  ==========  ============  ============  ============  ============  ============  ============
setup   clk_core    0.277         0.273         0.268         2.285         2.291         2.291
setup   clk_rd      0.641         0.639         0.639         3.188         3.187         3.187
setup   clk_ring    4.347         4.347         24.587        5.424         5.424         27.058
hold    clk_core    0.361         0.356         0.050         0.098         0.096         0.033
hold    clk_rd      0.490         0.487         0.456         0.136         0.135         0.135
hold    clk_ring    0.300         0.294         0.294         0.090         0.091         0.091
======  ==========  ============  ============  ============  ============  ============  ============

"Model" is the top through the macro model, "block" the same ports in the
block's own timing, and "whole" every path of the block, including those
that never reach a port. The bound from each reset pin to some pins outside
registers has no Liberty form and is not in the model. Inside the block
those paths keep 5.356 ns or more at slow. The models also list ``VDD`` and
``VSS`` as plain inputs. They are left unconnected in a timing netlist.

Resets
------

Each reset pin may be asserted at any time. The block releases it through a
synchronizer in its own domain, 2 cycles of its clock after the pin rises.
Each reset must be held low with all three clocks running for 8 cycles of
the slowest clock that it clears. At the rated clocks that is 400 ns for
``rst_core_n`` and ``rst_ring_n`` and 80 ns for ``rst_rd_n``.

The pins are independent, and *Karpathos-CORR interface*, section "Resets",
gives what each does alone. For a clean start the chip releases them in this
order:

1. Release ``rst_ring_n`` and start ring packets with their first byte
   sampled on the third rising ``clk_ring`` edge after ``rst_ring_n``
   rises, or later.
2. Release ``rst_core_n``. ``s_axis_tready`` stays low until the first
   commit, so the ring loads the phases, rates and length and writes
   ``COMMIT``.
3. Release ``rst_rd_n`` before the first integration closes, because a dump
   that starts while it is asserted is dropped whole and counted.

The readout serializer should share ``rst_rd_n`` so that a cut dump is not
mistaken for a whole one on its side.

Scan
----

There are twelve chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` on
``clk_core``, ``scan_in[10:8]`` to ``scan_out[10:8]`` on ``clk_ring``, and
``scan_in[11]`` to ``scan_out[11]`` on ``clk_rd``. On run route-15 seven
core chains hold 558 flops and one 559, the ring chains 489 each, and the
readout chain 89 (``make metric-scan``). In shift, ``test_mode`` and
``scan_en`` are both 1 and all three clock pins carry the 25 MHz scan clock.
``test_mode`` hands every reset straight to its pin and ``scan_en`` opens
every clock gate. In functional mode both are held at 0. No chain mixes
clock domains, so no lockup latches are needed at the chip level as long as
each chain is driven from one scan clock. The SRAMs are on no chain and their
BIST ports are tied off inside the block.

Spare cells
-----------

On route-15 the block carries 1,200 spare cells in 75 clusters for fixes
in the metal layers alone, 18,643 um2 or 2.69% of the standard-cell area
at global placement (route-12 carried 1,280 in 80 clusters). Their design
is given in *Karpathos-CORR specification*, section "Spare cells". Each
cluster holds nine gates (nand2, nor2, two inverters, a21oi, o21ai, mux2,
xor2 and sg13g2_buf_2), two sg13g2_sdfrbpq_1 flip-flops and five tie
cells. Of the clusters, 48 stand on a grid over the core, every 560 sites
(268.8 um) in x, and 11 sit at the control units: the stream input, the
commit crossing, the slot sequencer, the dump control, the four bank
controls, the readout FIFO, the readout and the ring node. The other 16
were added one at a time beside the register farthest from any cluster,
until every register lay within 190 um of a cluster at global placement.

Every input is tied and every output is left open. The gates, the tie cells
and the tie nets are dont_touch. The flip-flops are not, but their clock
pins are tied low, so no clock tree reaches them, and they are on no scan
chain. Every spare cell is named ``spare_<n>_<kind>``. No spare is taken
in releases 2.0 to 2.2.

Each spare is counted below with the clock of its nearest register. The
last column is the reach that ``make metric-spares`` measures on run
route-15: every register of the clock has a spare of each kind within that
distance (Manhattan, centre to centre). The limit is 225 um, and every
clock meets it:

=============  =========  ===========  =============
clock          registers  spare cells  farthest (um)
=============  =========  ===========  =============
``clk_core``   4,465      1,021        201.2
``clk_ring``   1,467      155          180.0
``clk_rd``     89         24           188.0
=============  =========  ===========  =============

The farthest register is ``u_core.u_dump_ctrl.buffer_low[94]``
(``clk_core``), 201.2 um from the nearest nor2. For each clock and kind,
the distance from the farthest register to its nearest spare of that kind
is, in um:

=============  =====  =====  =====  =====  =====  =====  =====  =====  =====
clock          nand2  nor2   inv    a21oi  o21ai  mux2   xor2   buf2   flop
=============  =====  =====  =====  =====  =====  =====  =====  =====  =====
``clk_core``   198.7  201.2  194.4  194.8  192.4  190.6  188.6  186.7  188.6
``clk_ring``   176.5  180.0  173.2  178.9  174.1  172.3  175.4  177.8  166.8
``clk_rd``     188.0  184.3  183.6  176.4  174.0  177.2  164.8  168.3  163.9
=============  =====  =====  =====  =====  =====  =====  =====  =====  =====

The limit keeps a spare stage within 1.5 ns at the slow corner
(*Karpathos-CORR specification*, section "Spare cells"). Free gates of each
kind by the clock of their nearest register, on route-15:

=============  =====  =====  ===  =====  =====  ====  ====  ====  =====
clock          nand2  nor2   inv  a21oi  o21ai  mux2  xor2  buf2  flop
=============  =====  =====  ===  =====  =====  ====  ====  ====  =====
``clk_core``   65     66     130  66     64     66    61    61    128
``clk_ring``   9      8      18   7      9      8     12    12    20
``clk_rd``     1      1      2    2      2      1     2     2     2
=============  =====  =====  ===  =====  =====  ====  ====  ====  =====

The hand-off list is ``constraints/spare_cells.csv``, generated by
``scripts/spare_list.tcl`` from the final database of run route-15 (``make
spare-list RUN=route-15``). It gives each spare's instance, cell and centre
in um, the unit and clock of the nearest register, and whether a fix has
taken it. It lists 1,200 spares with none taken, and the counts of spare
cells and free gates by clock are taken from it.

Power
-----

The figures below are from ``make metric-power`` on run route-15, with
``clk_core`` at 6.6667 ns (read from ``design.json``), at the typical
corner with the final netlist, the extracted parasitics and the switching
activity of two bench runs:

- full load: the workload run, 240 frames (3,840 beats) at full rate in
  three integrations of L = 20, and their three dumps of 576 words with
  ``m_axis_tready`` high, from the first input transfer to the last output
  word (27,961.9 to 63,699.2 ns);
- idle: 4,000 ``clk_core`` cycles after one short integration, with the
  stream idle and all three clocks running.

In both runs the ring is quiet: no packets arrive, and the data lines hold
while ``ring_in_valid`` is low. The readout output registers are clock
gated while the FIFO is empty.

==============  ==========  ==========
group (mW)      full load   idle
==============  ==========  ==========
standard cells  37.27       3.103
SRAMs           47.85       0.002
total           85.13       3.105
==============  ==========  ==========

Standard-cell power at full load is 11.6% below route-12's 42.15 mW.
``make metric-power`` does not split it into groups, and sign-off's split
is given below. With the fill grounded, route-15 takes 38.05 and 3.215 mW
(``make fill-timing``), 11.5% below route-12's 43.01 mW at full load. The
SRAM figures rest on the macro's typical Liberty and are estimates.
Continuous reads and writes in all eight banks would take about 71 mW
(estimate), as the section "Power grid" of *Karpathos-CORR specification*
derives. At full load the block draws about 71 mA from 1.2 V (estimate).
Idle standard-cell power is 8.33% of full load (8.45% with the fill),
within the 15% limit and the 10% of the specification's estimate.

Sign-off's power check reads 37.37 mW on the same workload at 6.6667 ns on
route-15 (route-12: 40.10 mW): 9.54 mW in sequential cells, 6.12 mW in
combinational cells, 6.73 mW in the clock network and 14.98 mW in the
SRAMs. It averages over the whole run of 65.1 us, which includes the time
before the first transfer and after the last word, where the table above
counts only the loaded window.

Power grid and IR drop
----------------------

The chip grid on TopMetal2 should connect to every TopMetal1 strap of both
nets. Inside the block, sign-off's static analysis of run route-15, fed at
every TopMetal1 strap, gives a worst drop of 1.24 mV (0.103%) on ``VDD``
and 0.754 mV (0.063%) on ``VSS``. The block's limit is 3% (36 mV) per rail,
so its own share is small, and the chip grid's drop to the straps comes on
top of it.

Keep-outs
---------

- The abstract obstructs Metal1 to TopMetal1 over the whole outline. The chip
  routes over the block on TopMetal2 only.
- Signals reach the pins from outside the outline on the pin's own layer:
  Metal3 on the west and east edges, Metal2 on the north and south edges.
- Inside, signals use Metal1 to Metal5 and the grid Metal5 and TopMetal1, so
  the block needs nothing on TopMetal2.

Not checked
-----------

On run route-15, sign-off passed with 30 checks (SIGNOFF PASS, record run),
and ``make signoff`` from a clean clone of release commit 3c2aad7 rebuilt
the same database, netlist and GDS and passed to its end.
``make metrics`` met every measurement, and ``make views``, ``make
check-views``, ``make check-liberty``, ``make check-liberty-fails``,
``make compare-views-fails``, ``make fill-timing``, ``make check-fill``,
``make check-footprint-fails``, ``make timing-classes``, ``make
gatesim-extra`` (180 runs on each netlist) and ``make spare-list
RUN=route-15`` were run and passed. ``make compare-views`` fails against
release 2.1, which is the interface change of release 2.2, and passes
against release 2.2's own table. The following remains unchecked or open.

- The gate-level reset run (``make reset-race``) passed at typical, slow
  and fast on route-15, but could not annotate 525 delay paths at each
  corner, all from the second input of spare gates whose inputs share one
  tie net. The run counts those and fails on any other.
- The fill is timed as grounded metal. In silicon it floats, and its
  coupling between neighbouring wires is not modelled.
- The density rules pass on route-15 but TM2.c, which the chip meets.
  The kit's extra DRC rules, 862 rules, gave no marker on route-15's
  filled GDS.
- The views of run route-15 have not been read by a chip flow. The model
  checks above are the only use of them.
- The abstract is not compared with the GDS beyond its pins, which the model
  check matches against the Liberty.
- No read-back of the SDC views against the netlist is recorded. The
  shift model is compared with sign-off by ``make check-liberty`` only.
- Sign-off's DRC and LVS treat the SRAMs as black boxes and do not check
  them inside. Its DRC ran 590 of the kit's KLayout rules on route-15
  without a violation.
- ``make check-views`` runs at slow and fast only. ``make check-liberty``
  covers typical too.
