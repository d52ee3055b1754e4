Karpathos-CORR release notes
============================

Karpathos-CORR is a four-beam, eight-station fringe-stopping
cross-correlator slice in IHP SG13G2, delivered as one hardened block with
eight two-port SRAMs inside. Each release below is a commit and the
database of one flow run, and its release run is given in the run record
named with it. Releases 1.0 to 1.3 run ``clk_core`` at 137.5 MHz
(7.2727 ns), and release 2.0 at 150 MHz (6.6667 ns). ``clk_rd`` stays at
10 ns and ``clk_ring`` at 50 ns in every release.

In the tables, setup slack is sign-off's at the slow corner and hold slack
at the fast corner, with extracted parasitics. Insertion, skew and the SRAM
clock offsets are at the slow corner, and skew is counted outside the SRAM
schedule. Power is standard-cell power at the typical corner from ``make
metric-power``. Where a run record gives no figure, the table says so.

Release 2.2
-----------

Release 2.2 is commit 3c2aad7 with the database of run route-15 (run
records power-3, route-15 and release-2.2). It is release 2.1's function,
clocks, footprint and pins at 150 MHz on a new layout, with less power at
full load and a repair of the status read.

What changed:

- A read of ``STATUS``, ``FRAMES`` or ``WORDS`` that meets the status
  handshake of a read cut off ahead of it waits for that acknowledge and
  then asks the core for a snapshot of its own. The reply carries a
  snapshot taken after its own ``ADDR`` byte, or ``NOCORE`` with zero data
  (*Karpathos-CORR interface*, section "Where requests meet"). Release 2.1
  could return the cut-off read's older snapshot as good (finding R1 in
  *Design review*).
- Four units switch less at full load, each proved equal to release 2.1
  at its ports (``make equiv-units``): the phase accumulators hold their
  data at zero outside their advance cycle, the frame buffer writes only
  the group of pairs being written, the dump buffer loads data only in a
  landing cycle, and every FIFO word has a clock gate behind the storage
  gate. The clock tree is built without dummy loads.
- The layout is new, on release 1.3's die, core and pins (sign-off
  ``frozen``). The ECO's closing rounds each run in a session of their
  own, and a round that leaves a routing violation stops the flow.
- Interface change: the new clock tree and placement move the views.
  1,330 arc tables and the ``clk_core`` reference arrivals at slow and
  typical lie beyond 50 ps of release 2.1's, by up to +1.55 ns on the
  ``ring_in_data`` setup arcs and +0.60 ns on the ``s_axis_tvalid`` setup
  arc at slow. The ``clk_core`` reference arrivals at slow are 1.856
  (early) and 2.051 ns (late), 62 and 69 ps later. The chip must be timed
  again with the release 2.2 views. *Karpathos-CORR integration notes*
  tables the moves by port, and ``make compare-views`` holds the views to
  release 2.2's own table.

==========================================  ===========================  ===========================
figure                                      limit                        route-15, with fill
==========================================  ===========================  ===========================
setup, ``func``, slow                       >= 0                         +0.268 ns, +0.071 ns
setup, ``shift``, slow                      >= 0                         +1.585 ns, +1.419 ns
hold                                        >= 0                         +0.033 ns, +0.035 ns
clock-pin slew, typical                     140 ps                       119.5 ps, 122.6 ps
insertion, ``clk_core``                     2.7 ns                       2.173 ns, 2.322 ns
skew outside the schedule                   0.55 ns                      0.431 ns, 0.496 ns
SRAM clock offsets                          within 150 ps of -0.8 ns     -0.773 to -0.868 ns
hold buffers                                8% of cell area              0.32% (147 cells)
full load, released window                  0.90 of release 2.1's        37.27 mW, 38.05 mW
                                            (38.71 mW with fill)         (0.885 of 43.01 mW)
full load, steady window                    0.90 of release 2.1's        43.21 mW, 44.11 mW
                                            (44.97 mW with fill)         (0.883 of 49.96 mW)
idle                                        3.311 mW with fill, 10%      3.10 mW, 3.22 mW (8.45%)
SRAM power, released window                 release 2.1's 47.85 mW       47.85 mW
density                                     the kit's rules              all but TM2.c (chip's)
extra DRC rules, filled GDS                  the kit's rules              no marker (862 rules)
spare reach                                 225 um                       201.2 um (1,200 cells)
standard-cell area                                                       759,773 um2
==========================================  ===========================  ===========================

The record run gave SIGNOFF PASS with 30 checks, committed with the
checksums as f7cbc4d, and the release run at 3c2aad7 gave SIGNOFF PASS with
31 checks. ``make signoff`` ran to its end from a clean clone of 3c2aad7:
it rebuilt ``6_final.odb``, ``6_final.v`` and the filled ``6_final.gds``
byte for byte, and releases 1.2 and 1.3 beside them, gave SIGNOFF PASS and
passed every project check in it. The kit's extra DRC rules, 862 rules,
gave no marker on the filled GDS (run record release-2.2).

Known items:

- The block has 1,200 spare cells in 75 clusters, against release 2.1's
  1,280, because the spare step adds clusters only where a register is
  beyond its reach on the new placement.
- Sign-off caught 18 of 20 control mutants (bar 14). Mutants 102 in
  ``ring_node`` and 107 in ``config_xfer``, both in the status-read logic,
  survive, and no test was added for them.

Release 2.1
-----------

Release 2.1 is commit ebd2385 with the database of run route-12 (run
records fill-1, random-starts-1, timing-readings and release-2.1). It is
release 2.0's RTL, floorplan, pins and clock plan at 150 MHz, made ready
for tape-out. Route-12 is route-11's routed database with the new ECO.

What changed:

- The block fills itself: metal fill on Metal1 to Metal5 and TopMetal1 in
  the database (``flow/metal_fill.tcl``), Activ and GatPoly fill in the GDS
  outside every cell (``flow/front_fill.py``), nothing on TopMetal2. Every
  density rule of the kit passes but TM2.c, the chip's. The metal fill
  stays 10.08 um inside the outline and the front-end fill 1.10 um, which
  the LEF states.
- The fill goes into the database ahead of the ECO's closing rounds, which
  time it as grounded metal and repeat until no register or gate clock pin
  is over 125 ps at the typical corner, or stop the flow. Sign-off's
  extraction does not see fill, so ``make fill-timing`` times every endpoint
  in both modes at every corner with the fill.
- The GDS is written without time stamps, and ``make check-rebuild`` holds
  the final database, netlist and GDS to the checksums of route-12.
- The spare step stops the flow when a register stays beyond its reach.
- The extra benches hold the reset pins high before asserting them and
  check that all seven internal reset nets fall, and run from 16 named
  random starts and a power-up run. Every failing start of release 2.0
  came from the Liberty models' edge-only clear, not from the design.
- ``make timing-classes`` reads its port budgets from sign-off's reference
  registers, and the Liberty views, now one per mode and corner, carry the
  derates and the named drivers: ``make check-liberty`` finds no arc more
  than 5 ps more optimistic than sign-off.

=====================================  ===========================  ===========================
figure                                 limit                        route-12, with fill
=====================================  ===========================  ===========================
setup, ``func``, slow                  >= 0                         +0.270 ns, +0.024 ns
setup, ``shift``, slow                 >= 0                         +1.456 ns, +1.334 ns
hold                                   >= 0                         +0.049 ns, +0.049 ns
crossings and reset pins, slow         6.0 ns bound                 +2.037 ns (ring to core),
                                                                    reset pins +1.456 ns (shift)
clock-pin slew, typical                140 ps                       108.5 ps, 111.5 ps
insertion, ``clk_core``                2.7 ns                       2.191 ns, 2.297 ns
skew outside the schedule              0.55 ns                      0.469 ns, 0.471 ns
SRAM clock offsets                     within 150 ps of -0.8 ns     -0.829 to -0.893 ns
hold buffers                           8% of cell area              0.30% (139 cells)
idle over full load                    10%                          7.59%, 7.70%
full load                              44.0 mW                      42.15 mW, 43.01 mW
static IR drop                         3%                           0.069% (0.82 mV)
density                                the kit's rules              all but TM2.c (chip's)
spare reach                            225 um                       196.6 um
standard-cell area                                                  764,780 um2
=====================================  ===========================  ===========================

Known fault: a read of ``STATUS``, ``FRAMES`` or ``WORDS`` whose ``ADDR``
byte comes 4 or 5 ``clk_ring`` cycles after that of a read cut off ahead
of it can return the cut-off read's older snapshot without ``NOCORE`` (finding
R1 in *Design review*). Software that never cuts off a status read does
not meet it. Release 2.2 repairs it.

The record run gave SIGNOFF PASS with 30 checks (committed as 808d17e).
The kit's extra DRC rules then found the GatPoly fill without its end caps
(GFil.j), and ebd2385 corrects the front-end fill and the GDS checksum; the
database and every sign-off figure are unchanged. The release run at
ebd2385 gave SIGNOFF PASS with 31 checks, and the kit's extra DRC rules
passed on the corrected GDS. Run clean-12, ``make signoff`` from a clean
clone of ebd2385, exited 0 in 118 minutes and rebuilt ``6_final.odb``,
``6_final.v`` and the filled ``6_final.gds`` byte for byte.

Release 2.0
-----------

Release 2.0 is commit 1d33184 with the database of run route-11, made by
the flow and the ECO of commit ef3ddf9 (run records trial-2.0, closure-2.0
and release-2.0). It is the 150 MHz speed grade of release 1.3.

What changed:

- ``clk_core`` runs at 6.6667 ns. Every port budget in ns is unchanged.
- The RTL differs from release 1.3 in ``dump_ctrl`` alone. The
  dropped-word count formed its sum after the half swap, which arrives last
  through the dump arbitration. The sum now comes from registers and the
  swap only selects it. ``make equiv-units`` proves the unit equal to
  release 1.3's from every shared state, and ``make lockstep`` compares
  every output with release 1.3 in every cycle of 12 random runs.
- Every crossing and reset-pin bound is 6.0 ns in both modes, where
  releases 1.x had 7.0 ns, so Gray changes one core cycle apart keep their
  order (finding S3). The flow places and routes against 5.5 ns.
- The readout holds integrations shorter than 11 frames per channel, where
  137.5 MHz needed 10 (finding S1).
- The layout is new and built from the RTL, on release 1.3's die, core and
  pins. Sign-off's ``frozen`` check holds ports, pins, pin order and outline
  to release 1.3's layout rebuilt from commit 3c0fad3.
- Repair aims 0.1 ns past zero slack (``SETUP_SLACK_MARGIN``).
- The clock-pin slew of 146.0 ps of releases 1.2 and 1.3 came from a
  ``clk_rd`` leaf that reached three registers 750 um away. Registers over
  300 um from their leaf buffer now get a buffer of their own, and the ECO
  gives a twin driver to every register or gate clock pin over 125 ps at
  the typical corner.
- The spare reach of 228.7 um came from holes of the fixed cluster grid
  beside the SRAM keep-outs. Clusters are now added beside the register
  farthest from any cluster until every register is within 190 um at global
  placement, and the reach limit is 225 um.

Run route-10 came first and was not released. Its first ECO (route-10a)
left a lane product register at 157.4 ps of clock-pin slew and failed
sign-off's ``clocks`` check. With the ECO rerun, route-10 passed sign-off
but left a FIFO word register 267.1 um from a spare, because a grid
narrowed to 480 sites had only moved the holes. Route-11 rebuilt the block
with the 560-site grid and the added clusters.

=====================================  ===========================  ==================================
figure                                 limit                        route-11
=====================================  ===========================  ==================================
setup, ``func``                        >= 0                         +0.323 ns
setup, ``shift``                       >= 0                         +1.456 ns
hold                                   >= 0                         +0.049 ns
crossings and reset pins, slow         6.0 ns bound                 worst +2.037 ns (ring to core),
                                                                    reset pins +4.076 ns (``func``)
clock-pin slew, typical                140 ps                       125.7 ps
insertion                              2.7 ns                       core 2.095, rd 1.386, ring 1.509 ns
skew outside the schedule              0.55 ns                      0.381 ns
SRAM clock offsets                     within 150 ps of -0.8 ns     -0.805 to -0.876 ns
hold buffers                           8% of cell area              0.30% (139 cells)
idle over full load                    10%                          7.54% (3.18 of 42.12 mW)
full load                              44.0 mW                      42.12 mW
static IR drop                         3%                           0.069% (0.83 mV)
starting utilization                   53% +- 2 points              52.83%
spare reach, each kind and clock       225 um                       196.6 um (``clk_core``, buf2)
spare cells                                                         1,280 in 80 clusters
standard-cell area                                                  764,701 um2
line and branch coverage               90%                          99.6%, 99.2%
mutants caught                         26 of 30, 14 of 20           27 of 30, 20 of 20
=====================================  ===========================  ==================================

The record run gave SIGNOFF PASS with 30 checks and the release run at
1d33184 SIGNOFF PASS with 31 checks, ``frozen`` among them. ``make
metrics``, ``make timing-classes``, ``make gatesim-extra`` (32 runs a
netlist) and ``make reset-race`` at three corners passed at 6.6667 ns. Run
clean-10, ``make signoff`` from a clean clone of ef3ddf9, rebuilt
``6_final.odb`` and ``6_final.v`` byte for byte in 128 minutes. Its
sign-off failed only the record check, because that clone's record still
held route-10's figures. The kit's extra DRC rules found no marker in
89 minutes.

Open at release 2.0:

- The density rules were not run. The block carries no fill.
- The worst input path, from ``s_axis_tuser[1]``, reads +0.323 ns in
  sign-off, +0.313 ns in the views and +0.375 ns in ``make
  timing-classes``, and the difference was not traced.
- The ECO's twin step reads clock-pin slew before its own edits, so a pin
  that its repair slows is not caught. The spare step prints, and does not
  stop, when it misses 190 um.
- The two readings of the trial's global route (-0.128 and -0.36 ns) were
  not reconciled.
- Gate-level runs of the extra benches pass from all ones and three random
  starts, and some other random starts fail. In the kit's models a register
  on a closed clock gate keeps its start state when its reset net starts
  low. A second reset pulse made those runs pass, which fits that cause
  without proving it, and one back-pressure run with wrong dump data was
  not traced.
- The unit proofs do not cover their composition in ``corr_core`` or the
  crossing of ``PADDED_WORDS``.
- The back-pressure bench cannot tell a hold of one or two cycles on a dump
  slot at L = 11 from none (by reasoning, not tested).
- The size check allows 62,000 cells, twice the design.

Release 1.3
-----------

Release 1.3 is commit 3c0fad3 with the database of run padded-words-1
(run records padded-words-1, equiv-2 and release-1.3).

What changed:

- ``PADDED_WORDS`` (register ``WORDS``, bits 31:16) saturates at 65535
  like the other event counters, where release 1.2 wrapped to 0. The RTL
  differs from release 1.2 in ``stream_out`` alone.
- The change is made on release 1.2's database, rebuilt from commit 5e05517
  and held to route-9's checksums, with one spare cell (``spare_50_mux2``)
  and new wiring in the metal and via layers. Four nets were rerouted, and
  no cell was added, removed, resized or moved. Metal1 to Metal4 and Via1
  to Via3 differ from release 1.2, and no base layer does.
- ``make equiv-units`` proved 15 of 15 and found 15 of 15 planted faults,
  and ``make lockstep`` against release 1.2 passed on 12 seeds.

=====================================  ===========================  ==================================
figure                                 limit                        padded-words-1
=====================================  ===========================  ==================================
setup, ``func``                        >= 0                         +0.236 ns
setup, ``shift``                       >= 0                         +1.773 ns
hold                                   >= 0                         +0.054 ns
clock-pin slew, typical                150 ps                       146.0 ps
insertion                              2.7 ns                       core 2.148, rd 1.355, ring 1.458 ns
skew outside the schedule              0.6 ns, 0.55 at hand-off     0.397 ns
SRAM clock offsets                     within 150 ps of -0.8 ns     -0.775 to -0.841 ns
hold buffers                           8% of cell area              0.35% (162 cells)
idle over full load                    15%                          7.14% (2.808 of 39.300 mW)
static IR drop                         3%                           sign-off passed, no figure recorded
starting utilization                   53% +- 2 points              52.80%
spare reach over the free spares       230 um                       228.7 um
spare cells                                                         943 free, 1 taken
standard-cell area                                                  757,142 um2
=====================================  ===========================  ==================================

The record run at 5949962 gave SIGNOFF PASS with 30 checks and the release
run at 3c0fad3 SIGNOFF PASS with 31 checks, ``frozen`` among them with the
base layers, placement and clock tree held to release 1.2. Run clean-8
rebuilt it from a clean clone in 117 minutes, byte for byte. The kit's
extra DRC rules found no marker. The saturation bench first failed from
random start states at gate level, because its checkers sampled registers
whose reset had not yet taken. The bench now starts its checkers two edges
into reset, and the design did not change.

Open at release 1.3:

- The density rules gave 69 markers, every one a minimum-density rule,
  since the block carries no Activ or metal fill and nothing on TopMetal2.
- The clock-pin slew of 146.0 ps and the spare reach of 228.7 um stay in
  the base layers of release 1.2.
- Saturation is proved for ``stream_out`` alone, and the crossing of the
  count into the core was not proved. The locked bench still models
  ``PADDED_WORDS`` as wrapping.

Release 1.2
-----------

Release 1.2 is commit 5e05517 with the database of run route-9 (run
records margins-1, spares-1 and release-1.2). Route-9 was built by ``make
signoff`` from a clean clone of commit 8f4d5c0.

What changed:

- 944 spare cells in 59 clusters, 48 on a grid and 11 at the control units,
  for fixes in the metal layers alone. They take 1.94% of the standard-cell
  area.
- The clock tree is balanced by gate and then by leaf, and the ECO delays
  every leaf, or part of a leaf, whose registers are more than 0.5 ns
  ahead of the latest.
- The flow's constraints leave ``test_mode`` free, so the reset bypass of
  ``shift`` is timed in the flow.
- The RTL changes only the latency assertion of ``corr_ctrl``. The
  function and the outline are release 1.1's.

=====================================  ===========================  ==================================
figure                                 limit                        route-9
=====================================  ===========================  ==================================
setup, ``func``                        >= 0                         +0.236 ns
setup, ``shift``                       >= 0, +0.10 at hand-off      +1.773 ns
hold                                   >= 0                         +0.054 ns
clock-pin slew, typical                150 ps                       146.0 ps
insertion                              2.7 ns                       core 2.148, rd 1.355, ring 1.458 ns
skew outside the schedule              0.6 ns, 0.55 at hand-off     0.397 ns
SRAM clock offsets                     within 150 ps of -0.8 ns     -0.775 to -0.841 ns
hold buffers                           8% of cell area              0.35% (162 cells)
idle over full load                    10% from release 1.1         7.14% (2.808 of 39.300 mW)
static IR drop                         3%                           sign-off passed, no figure recorded
starting utilization                   53% +- 2 points              met, no figure recorded
spare reach                            230 um                       228.7 um
standard-cell area                                                  757,140 um2
line and branch coverage                                            99.6%, 99.2%
mutants caught                                                      27 of 30, 20 of 20
=====================================  ===========================  ==================================

The record run gave SIGNOFF PASS with 29 checks and the release run at
5e05517 SIGNOFF PASS with 30 checks. Run clean-7 rebuilt the databases and
netlist byte for byte in 97 minutes, and the GDS differs only in the date
stamps of its records. The kit's extra DRC rules found no marker on route-9
in 110 minutes, nor on route-8. Run rehearsal-1 joined one spare to a net
on a copy of route-9 in metal alone and passed sign-off with the base
layers frozen (not released).

Open at release 1.2:

- The spare reach is met by 1.3 um.
- The clock-pin slew rose from 140.2 to 146.0 ps, and the cause was not
  traced at this release.
- Setup in ``func`` fell from +0.315 to +0.236 ns, on a phase accumulator
  path.
- The skew rests on the ECO's leaf rule, because global routing misjudged
  the FIFO word leaves, and we did not find out why.
- The density rules were not checked.

Release 1.1
-----------

Release 1.1 is commit 5ee6918 with the database of run route-8 (run
records power-2, equiv-1, release-1.1 and clean-5).

What changed:

- The control registers of the stream input, the slot and dump sequencers
  and the banks are clock gated, and the fine gates of the phase bank and
  the frame buffer sit behind a second gate. Idle power fell by 3.07 mW.
- ``make equiv-units`` proves every changed unit equal to release 1.0's (13
  proofs), and the wake-up bench checks the function.
- The flow takes release 1.0's core outline, since a core sized from the
  smaller synthesis (run route-7) would have changed the footprint.

=====================================  ===========================  ==================================
figure                                 limit                        route-8
=====================================  ===========================  ==================================
setup, ``func``                        >= 0                         +0.315 ns
setup, ``shift``                       >= 0                         +0.015 ns
hold                                   >= 0                         +0.055 ns
clock-pin slew, typical                150 ps                       140.2 ps
insertion                              2.7 ns                       core 2.355, rd 1.255, ring 1.562 ns
skew outside the schedule              0.6 ns                       0.594 ns
SRAM clock offsets                     within 150 ps of -0.8 ns     -0.802 to -0.817 ns
hold buffers                           8% of cell area              0.15% (66 cells)
idle over full load                    10%                          7.43% (2.898 of 39.000 mW)
full load                              40.300 mW                    39.000 mW
static IR drop                         3%                           sign-off passed, no figure recorded
starting utilization                   53% +- 2 points              met, no figure recorded
standard-cell area                                                  739,428 um2
mutants caught                                                      27 of 30, 20 of 20
=====================================  ===========================  ==================================

The record run gave SIGNOFF PASS with 29 checks and the release run at
5937a86 (documents only since 5ee6918) SIGNOFF PASS with 30 checks. ``make
reset-race`` passed at all three corners. Run clean-5 rebuilt the database
from a clean clone byte for byte in 97.6 minutes.

Open at release 1.1:

- The skew of 0.594 ns and the ``shift`` setup of +0.015 ns met their
  limits with little to spare, against the 0.55 ns and +0.10 ns asked at
  hand-off. The ``shift`` path through the reset bypass was never timed by
  the flow, whose constraints held ``test_mode`` at 0.
- The block carried no spare cells, so a late fix would have needed new
  base layers.
- The kit's extra DRC rules and the density rules were not checked at the
  release. The extra rules later found no marker on route-8.

Release 1.0
-----------

Release 1.0 is commit 064087d with the database of run route-6 (run
records route-6, release-1.0 and clean-1).

The RTL is that of the freeze at commit c42bead with two changes. A restart
may close an integration behind a close that waits for its swap (finding
D2), and the readout output registers are clock gated while the FIFO is
empty (run record power-1). The flow uses wire estimates fitted to
extraction, a 100 um column gap between the SRAM columns and clock trees of
sg13g2_buf_8. After global routing it sets the SRAM clock taps and delays
early leaves, and the ECO then splits the clock leaves that cross an SRAM
row and repairs hold.

=====================================  ===========================  ==================================
figure                                 limit                        route-6
=====================================  ===========================  ==================================
setup, ``func`` and ``shift``          >= 0                         +0.379 ns
hold                                   >= 0                         +0.054 ns
clock-pin slew, typical                150 ps                       125.6 ps
insertion                              2.7 ns                       core 2.267, rd 1.316, ring 1.542 ns
skew outside the schedule              0.6 ns                       0.568 ns
SRAM clock offsets                     within 150 ps of -0.8 ns     -0.797 to -0.902 ns
hold buffers                           8% of cell area              0.30%
idle over full load                    15%                          14.81% (5.97 of 40.30 mW)
static IR drop                         3%                           sign-off passed, no figure recorded
starting utilization                   53% +- 2 points              met, no figure recorded
standard-cell area                                                  742,393 um2
=====================================  ===========================  ==================================

The whole sign-off gave SIGNOFF PASS with 29 checks and the release run
SIGNOFF PASS with 30 checks, the record among them. ``make metrics``
passed on the same database. Run clean-1 rebuilt it from a clean clone of
fe3b329 byte for byte in 87 minutes, and the GDS differs only in its header
date.

Open at release 1.0:

- Idle power met its limit with little to spare, 14.81% against 15%.
- The block carried no spare cells.
- The kit's extra DRC rules and the density rules were left out, as a
  release of over 10,000 cells does, and were not checked.
