release-2.2: the record and release runs on route-15
=====================================================

Release 2.2 is run route-15: the RTL of the status-read repair and the
power changes of run record power-3, laid out from the RTL by the flow and
ECO of 2d89b95 in release 1.3's footprint. ``signoff run
signoff/karpathos_corr.toml --record`` passed on it (SIGNOFF PASS, 30
checks) and was committed with the checksums of the database, netlist and
filled GDS (``eco/release-2.2.md5``) and release 2.2's views table as
f7cbc4d. The release commit is 3c2aad7. Against f7cbc4d it changes the
hand-off views and their table (``flow/views.tcl``,
``scripts/views_release_2.2.csv``), the Liberty check, the hand-off spare
list and documents, and leaves the RTL, constraints and layout flow as
they were. One
``--release`` at 3c2aad7, on route-15's database, gave::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  bench        17 of 17 items passed, 74 s
   PASS  placement    3 of 3 items passed, 95 s
   PASS  crossings    9 of 9 items passed, 105 s
   PASS  antenna      1 of 1 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  parasitics   3 of 3 items passed, 126 s
   PASS  electrical   19 of 19 items passed, 127 s
   PASS  slack        39 of 39 items passed, 132 s
   PASS  grid         7 of 7 items passed, 147 s
   PASS  corners      12 of 12 items passed, 161 s
   PASS  macros       7 of 7 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 199 s
   PASS  clocks       22 of 22 items passed, 246 s
   PASS  constrained  19 of 19 items passed, 246 s
   PASS  sdc          24 of 24 items passed, 247 s
   PASS  exceptions   3 of 3 items passed, 247 s
   PASS  gatesim      24 of 24 items passed, 256 s
   PASS  frozen       4 of 4 items passed, 295 s
   PASS  power        5 of 5 items passed, 310 s
   PASS  mutants      2 of 2 items passed, 337 s
   PASS  ir           2 of 2 items passed, 492 s
   PASS  routing      6 of 6 items passed, 520 s
   PASS  rtl          6 of 6 items passed, 604 s
   PASS  lvs          10 of 10 items passed, 858 s
   PASS  drc          3 of 3 items passed, 904 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS karpathos_corr: 31 passed; not applicable: rebuilt, levels, faults

Measurements
------------

==========================================  ===========================  ==============================
measurement                                 limit                        route-15
==========================================  ===========================  ==============================
``make metrics``                            each its own                 met: utilization 52.68%,
                                                                         insertion 2.173/1.274/1.531 ns,
                                                                         skew 0.431 ns, offsets -0.773
                                                                         to -0.868 ns, hold buffers
                                                                         0.32%, 12 chains, reset check,
                                                                         idle 8.33%, spare reach
                                                                         201.2 um
``make fill-timing``                        every target with the fill   met: setup +0.071 ns (func,
                                                                         slow), hold +0.035 ns,
                                                                         clock-pin slew 122.6 ps,
                                                                         insertion 2.322 ns, skew
                                                                         0.496 ns, full load 38.05 and
                                                                         44.11 mW (0.885 and 0.883 of
                                                                         route-12), idle 3.22 mW
``make metric-power-timed``                 reported                     44.49 mW timed against 38.05
                                                                         mW zero-delay (route-12: 50.18
                                                                         and 43.01 mW), glitch share of
                                                                         combinational power 28.9%
density (``--only drc``)                    the kit's rules              only TM2.c, the chip's
extra rules (``--only drc``)                the kit's rules              PASS, 862 rules, no marker in
                                                                         any of 9 decks, 8,442 s
``make check-fill``                         band, no TopMetal2           pass, and rejects a planted
                                                                         shape
``make check-liberty``                      5 ps                         views of f7cbc4d: 6.5 ps on
                                                                         ``s_axis_tready`` hold at fast;
                                                                         views of d86ab39: pass, largest
                                                                         2.3 ps, both modes
``make check-views``                        pass                         pass
``make compare-views``                      50 ps of release 2.1         1,330 arc tables and 6
                                                                         reference arrivals beyond, an
                                                                         interface change
``make timing-classes``                     6.0 ns bounds, sign-off's    worst class (gate enables)
                                                                         +0.268 ns as sign-off's,
                                                                         worst crossing
                                                                         +2.226 ns, reset pins
                                                                         +1.585 ns (shift)
``make gatesim-extra``                      16 starts, both netlists     180 of 180 runs on each, the
                                                                         status bench's late case among
                                                                         them
``make reset-race``                         three corners                pass at typical, slow and fast,
                                                                         525 spare-gate paths not
                                                                         annotated at each
``make check-eco-stops``                    stop on a bad input          stops: "round 2 leaves 1634
                                                                         register or gate clock pins
                                                                         over 50 ps"
``make check-footprint-fails``,             fail on a bad input          each fails; the packed fill
``make fill-timing-fails``,                                              gives 205.2 ps of clock-pin
``make check-liberty-fails``,                                            slew on the slowest pin's net,
``make compare-views-fails``                                             chosen on route-15
==========================================  ===========================  ==============================

Sign-off's power figure is 37.37 mW (route-12: 40.10 mW), its wire length
2.818 m (2.773 m), its cell area 759,773 um2 (764,777 um2) and its static
IR drop 1.24 mV on VDD. Sign-off's mutants caught 27 of 30 over the whole
design and 18 of 20 in the control logic. The two survivors of the
control draw, mutant 102 (``stage_data[1] == HOP_TARGET`` stuck at 1 in
``ring_node``, in the logic of ``u_config_xfer.status_request``) and
mutant 107 (``core_up & status_waiting & !status_again &
!status_request`` stuck at 1 in ``config_xfer``, in the logic of
``u_config_xfer.snapshot_arrived``), have no test of their own yet.

Views
-----

``make compare-views`` against release 2.1's table::

   Port arcs, view less release 2.1
   mode   corner           tables points  largest (ns)  at
   func   fast_1p32V_m40C     479   1823       +0.5208  setup_rising rise_constraint of ring_in_data[6] on clk_ring
   func   slow_1p08V_125C     479   1823       +1.5498  setup_rising fall_constraint of ring_in_data[6] on clk_ring
   func   typ_1p20V_25C       479   1823       +0.8823  setup_rising fall_constraint of ring_in_data[6] on clk_ring
   shift  fast_1p32V_m40C     480   1824       +0.5208  setup_rising rise_constraint of ring_in_data[6] on clk_ring
   shift  slow_1p08V_125C     480   1824       +1.5498  setup_rising fall_constraint of ring_in_data[6] on clk_ring
   shift  typ_1p20V_25C       480   1824       +0.8823  setup_rising fall_constraint of ring_in_data[6] on clk_ring

   Reference arrivals, view less release 2.1
   mode   corner           clock     early (ns)  late (ns)  reference register
   func   fast_1p32V_m40C  clk_core     +0.0438    +0.0483  u_core.u_stream_in.dropped_frames[2]$_DFFE_PN0P_/CLK
   func   fast_1p32V_m40C  clk_rd       -0.0056    -0.0061  u_core_up_at_read.stage[1]$_DFF_PN0_/CLK
   func   fast_1p32V_m40C  clk_ring     -0.0044    -0.0049  u_config_regs.shadow_rate[339]$_DFF_P_/CLK
   func   slow_1p08V_125C  clk_core     +0.0622    +0.0688  u_core.g_lane[2].u_lane.product[9]$_DFF_P_/CLK
   func   slow_1p08V_125C  clk_rd       -0.0396    -0.0437  u_fifo.read_data[2]$_DFF_PN0_/CLK
   func   slow_1p08V_125C  clk_ring     -0.0081    -0.0089  u_config_regs.shadow_phase[252]$_DFF_P_/CLK
   func   typ_1p20V_25C    clk_core     +0.0491    +0.0543  u_core.u_stream_in.channel_count[14]$_DFFE_PN0P_/CLK
   func   typ_1p20V_25C    clk_rd       -0.0176    -0.0195  u_fifo.u_write_gray_sync.stage[11]$_DFF_PN0_/CLK
   func   typ_1p20V_25C    clk_ring     -0.0054    -0.0060  u_ring_node.stage_valid[7]$_DFF_PN0_/CLK
   shift  fast_1p32V_m40C  clk_core     +0.0438    +0.0483  u_core.u_stream_in.dropped_frames[2]$_DFFE_PN0P_/CLK
   shift  fast_1p32V_m40C  clk_rd       -0.0056    -0.0061  u_core_up_at_read.stage[1]$_DFF_PN0_/CLK
   shift  fast_1p32V_m40C  clk_ring     -0.0044    -0.0049  u_config_regs.shadow_rate[339]$_DFF_P_/CLK
   shift  slow_1p08V_125C  clk_core     +0.0622    +0.0688  u_core.g_lane[2].u_lane.product[9]$_DFF_P_/CLK
   shift  slow_1p08V_125C  clk_rd       -0.0396    -0.0437  u_fifo.read_data[2]$_DFF_PN0_/CLK
   shift  slow_1p08V_125C  clk_ring     -0.0081    -0.0089  u_config_regs.shadow_phase[252]$_DFF_P_/CLK
   shift  typ_1p20V_25C    clk_core     +0.0491    +0.0543  u_core.u_stream_in.channel_count[14]$_DFFE_PN0P_/CLK
   shift  typ_1p20V_25C    clk_rd       -0.0176    -0.0195  u_fifo.u_write_gray_sync.stage[11]$_DFF_PN0_/CLK
   shift  typ_1p20V_25C    clk_ring     -0.0054    -0.0060  u_ring_node.stage_valid[7]$_DFF_PN0_/CLK

   FAIL compare views: 1330 arc tables and 6 reference arrivals beyond 50 ps of release 2.1, an interface change

So release 2.2 is an interface change. ``scripts/views_release_2.2.csv``,
written by ``scripts/views_table.py`` from route-15's views, is the table
that ``make compare-views`` holds the views to from now on.

Hand-off Liberty
----------------

Antenna diodes that the ECO put on the reset nets gave the first run of
``make check-liberty`` on route-15 a reset-pin bound in ``shift`` 0.81 ns
more optimistic in the model than in sign-off: sign-off's worst bounded
path from ``rst_core_n`` ends at ``ANTENNA_194/A``, which no clock reaches
and which the views, whose constraints all relate to a clock, leave out.
The check now compares such paths with sign-off's report but not with the
model.

On the views of f7cbc4d the check then failed only on the two
``s_axis_tready`` hold arcs at fast, 6.1 and 6.5 ps over sign-off in both
modes. ``make views`` folded each clock's mean driver difference into the
clock-to-output arcs, and the register that launches ``s_axis_tready``
sees 14.3 ps of it at fast against the clock's mean of 23.2 ps. From
d86ab39 each output takes the difference of its own launching registers.
With those views the check passes in both modes::

   corner            signoff paths matched  arcs ok optimistic  missing  extra  largest model-so
   slow_1p08V_125C                    2245      462          0        0      0           +0.0023
   typ_1p20V_25C                      2242      462          0        0      0           +0.0023
   fast_1p32V_m40C                    2245      462          0        0      0           +0.0021
   PASS check liberty

``make check-liberty-fails`` still rejects its planted copy, and ``make
compare-views`` against release 2.1 and release 2.2's table, regenerated
from these views, gave the figures above.

Sign-off from a clean clone (run clean-15b)
-------------------------------------------

A clean clone of 3c2aad7 ran ``make signoff`` on 8 flow threads, from
01:46 to 05:15 (3 h 29 min), beside the extra DRC rules below and the
release run above. It exited 0. In it:

- The flow rebuilt release 2.2 from the RTL to the routed database in 68
  minutes and the ECO with its closing rounds, the filler step and the GDS
  in 59 more. ``make check-rebuild`` against ``eco/release-2.2.md5``::

     6_final.odb: OK
     6_final.gds: OK
     6_final.v: OK

- Beside it, ``make release-1.3`` rebuilt release 1.2 (``BASE PASS:
  5e05517 rebuilt in 98 min, equal to release-1.2.md5``) and release 1.3
  on it (``RELEASE 1.3 PASS: 3c0fad3 rebuilt in 10 min, equal to
  release-1.3.md5``), which the ``frozen`` check reads.
- ``make views`` wrote the hand-off views, and ``signoff run
  signoff/karpathos_corr.toml`` gave ``SIGNOFF PASS karpathos_corr: 30
  passed; not applicable: lock, rebuilt, levels, faults``, with ``record``
  20 of 20 against the committed record. ``lock`` has nothing to compare
  in a clone outside the project's own checkout; the release run above
  passed it.
- ``make check-fill`` passed and rejected its planted copy. ``make
  compare-views`` found the interface change against release 2.1 (1,330
  arc tables and 6 reference arrivals) and every arc and reference arrival
  within 50 ps of release 2.2's table, and ``make compare-views-fails``
  rejected its shifted copy.
- ``make check-liberty`` passed in both modes (largest excess +2.3 ps at
  slow and typical, +2.1 ps at fast, tolerance 5 ps). ``make fill-timing``
  passed every figure, with setup +0.071 ns and hold +0.035 ns with the
  fill. ``make metrics`` met every measurement (full load 37.273 mW, idle
  8.33%, spare reach 201.2 um). ``make gatesim-extra`` passed 180 of 180
  runs on each netlist.

An earlier clone, of 2d89b95 (run clean-15), rebuilt the same database,
netlist and GDS but was stopped before its sign-off run.

Extra DRC rules
---------------

``signoff run signoff/karpathos_corr_extra_drc.toml --only drc`` on
route-15's filled GDS, with ``patience = 8``, ran from 01:45 to 04:06. The
longest deck, extra4, took 8,213 s. It gave::

   PASS  drc          3 of 3 items passed, 8442 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL karpathos_corr_extra_drc (not signed off): 1 passed; not run: [every other check]

Its deck item ran 862 KLayout rules, and every one of the nine report
files holds no marker. Density runs in its own configuration (above).
