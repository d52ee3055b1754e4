Runs
====

Every run below is of the full-size block, from the committed RTL through the
flow in ``flow/``. Setup and hold are the flow's own figures at the slow and
fast corners unless a sign-off run is named. Area is the standard-cell area
without fill. A run with a record of its own has its name in bold in the
notes.

==============  =============  ==========  ==========  ===========  ========  ==========  ==========  ================================================
run             stage reached  WNS (ns)    TNS (ns)    hold (ns)    overflow  DRC         area (um2)  notes
==============  =============  ==========  ==========  ===========  ========  ==========  ==========  ================================================
place-1         placement      -0.28       -2.83       not read     not run   not run     693,358     ideal clocks, ``runs/placed.png``
pdn-m5          floorplan      not run     not run     not run      not run   not run     not read    **pdn-m5**, PDN-0179 in 5 trials
cts-stub        clock tree     met         0           +0.050       not run   not run     790,741     **cts-stub**, 1,021 hold buffers
cts-trials      clock tree     not read    not read    not read     not run   not run     not read    **cts-trials**, insertion 2.30 ns
cts-1           clock tree     +0.115      0           +0.051       not run   not run     767,673     **cts-1**, 35 hold buffers
grt-1           global route   not read    not read    not read     1 to 2    not run     not read    **grt-1**, stopped, not converging
route-1         final, GDS     -2.592 (s)  -40.1 (s)   -0.130 (s)   0         0 (router)  771,539     **route-1**
route-2         global route   not read    not read    -0.068       0         not run     not read    stopped, superseded by route-3
route-3b        final, GDS     -0.220 (s)  -1.726 (s)  +0.036 (s)   0         0 (s)       770,890     **route-3**, without the ECO
route-3         final, GDS     -0.209 (s)  -0.419 (s)  met (s)      0         9,742 (s)   771,583     **route-3**, with the ECO, minimum-area markers
gap-1           global route   -0.502      -8.57       not read     0         not run     not read    **gap-1**, 100 um column gap, probe before repair
gap-1f          global route   -2.102      -76.8       not read     0         not run     not read    **gap-1**, fenced bank channels, dropped
route-4         final, GDS     met (s)     0 (s)       -0.0007 (s)  0         0 (router)  740,108     **route-4**, RTL of c42bead, no ECO
eco-1           final, GDS     -0.459      -0.478      +0.055       0         0 (router)  not read    **eco-1**, incremental ECO on route-3b
route-5         final, GDS     +0.406      0           +0.052       0         0 (router)  not read    RTL with D2 and the readout gate, with the ECO
route-6         final, GDS     +0.379 (s)  0 (s)       +0.054 (s)   0         0 (s)       742,393     **route-6**, SIGNOFF PASS, **release-1.0**
clean-1         final, GDS     +0.379 (s)  0 (s)       +0.054 (s)   0         0 (s)       742,393     **clean-1**, ``make signoff`` from a clone, equals route-6
clean-2         final, GDS     +0.379 (s)  0 (s)       +0.054 (s)   0         0 (s)       742,393     **clean-1**, the same at f905edf with the present bench
cts-a           clock tree     not read    not read    not read     not run   not run     not read    **power-2**, control registers gated, 9.87% at the tree
cts-b           clock tree     not read    not read    not read     not run   not run     not read    **power-2**, one gate over all core gates, dropped
cts-c           clock tree     not read    not read    not read     not run   not run     not read    **power-2**, cts-a with a second gate level, 7.58%
route-7         final, GDS     +0.274 (s)  0 (s)       +0.050 (s)   0         0 (s)       744,969     **power-2**, SIGNOFF PASS, core smaller than 1.0's
route-8         final, GDS     +0.015 (s)  0 (s)       +0.055 (s)   0         0 (s)       739,428     **power-2**, SIGNOFF PASS, **release-1.1**
clean-5         final, GDS     +0.015 (s)  0 (s)       +0.055 (s)   0         0 (s)       739,428     **clean-5**, ``make signoff`` from a clone, equals route-8
grt-t1          global route   not read    not read    not read     not read  not run     not read    **margins-1**, balance unscaled, 1,102 delay buffers, dropped
grt-t2          global route   not read    not read    not read     not read  not run     not read    **margins-1**, leaves only, 524 delay buffers
grt-t3          global route   not read    not read    not read     not read  not run     not read    **margins-1**, gates first, 234 delay buffers
route-9         final, GDS     +0.236 (s)  0 (s)       +0.054 (s)   0         0 (s)       757,140     **margins-1**, **spares-1**, SIGNOFF PASS, **release-1.2**
rehearsal-1     final, GDS     +0.230 (s)  0 (s)       +0.054 (s)   0         0 (s)       not read    **rehearsal-1**, metal-only spare hookup on route-9, not released
clean-7         final, GDS     +0.236 (s)  0 (s)       +0.054 (s)   0         0 (s)       757,140     **release-1.2**, ``make signoff`` from a clone, equals route-9
padded-words-1  final, GDS     +0.236 (s)  0 (s)       +0.054 (s)   0         0 (s)       757,142     **padded-words-1**, metal-only change of route-9, 4 nets rerouted, SIGNOFF PASS, **release-1.3**
clean-8         final, GDS     +0.236 (s)  0 (s)       +0.054 (s)   0         0 (s)       757,142     **release-1.3**, ``make signoff`` from a clone, equals padded-words-1
trial-2.0       global route   -0.36       -4.98       not read     0         not run     not read    **trial-2.0**, release 1.3's RTL at 6.6667 ns
route-10a       final, GDS     +0.168      0           +0.051       0         0 (router)  not read    **closure-2.0**, clock-pin slew 157.4 ps, ECO rerun
route-10        final, GDS     +0.168 (s)  0 (s)       +0.057 (s)   0         0 (s)       761,507     **closure-2.0**, SIGNOFF PASS at 6.6667 ns, spare reach 267.1 um
route-11        final, GDS     +0.323 (s)  0 (s)       +0.049 (s)   0         0 (s)       764,701     **closure-2.0**, SIGNOFF PASS at 6.6667 ns, **release-2.0**
clean-10        final, GDS     +0.323 (s)  0 (s)       +0.049 (s)   0         0 (s)       764,701     **release-2.0**, ``make signoff`` from a clone, equals route-11
fill-a to e     final, GDS     not read    not read    not read     0         not run     764,701     **fill-1**, metal fill trials on route-11's database
route-12        final, GDS     +0.270 (s)  0 (s)       +0.049 (s)   0         0 (s)       764,780     **fill-1**, route-11 with fill and closing ECO rounds, SIGNOFF PASS, **release-2.1**
clean-12        final, GDS     +0.270 (s)  0 (s)       +0.049 (s)   0         0 (s)       764,780     **release-2.1**, ``make signoff`` from a clone of ebd2385, equals route-12 with its GDS
trial-a         clock tree     not read    not read    not read     not run   not run     not read    **power-3**, release 2.2 RTL, 37.52 mW at the tree step
trial-a2        clock tree     not read    not read    not read     not run   not run     not read    **power-3**, FIFO word gates on the clock, insertion 2.93 ns, dropped
trial-a3        clock tree     not read    not read    not read     not run   not run     not read    **power-3**, trial-a2 without dummy loads, dropped
trial-a4        clock tree     not read    not read    not read     not run   not run     not read    **power-3**, FIFO group data, skew 0.80 ns, dropped
trial-a5b       clock tree     not read    not read    not read     not run   not run     not read    **power-3**, FIFO group gates, 37.75 mW, dropped
trial-a7        clock tree     not read    not read    not read     not run   not run     not read    **power-3**, trial-a without dummy loads, 37.20 mW
route-13        ECO, stopped   -0.032      -0.1        not read     0         not read    not read    **power-3**, trial-a routed, ECO round 6 left a slow clock pin
route-14        ECO, stopped   +0.077      0           +0.062       0         not read    not read    **power-3**, trial-a7 routed, ECO rounds looped, flow fixed
route-15        final, GDS     +0.268 (s)  0 (s)       +0.033 (s)   0         0 (s)       759,773     **route-15**, nine ECO attempts, SIGNOFF PASS, **release-2.2**, ``runs/final.png``, ``runs/fill.png``, ``runs/units.png``
clean-15        final, GDS     not run     not run     not run      0         not run     not read    **release-2.2**, ``make signoff`` from a clone of 2d89b95 up to the final GDS, database, netlist and GDS equal to route-15, stopped before sign-off
clean-15b       final, GDS     +0.268 (s)  0 (s)       +0.033 (s)   0         0 (s)       759,773     **release-2.2**, ``make signoff`` from a clone of 3c2aad7 to its end, equals route-15, SIGNOFF PASS
==============  =============  ==========  ==========  ===========  ========  ==========  ==========  ================================================

The DRC column counts the detailed router's markers, or the kit's deck where
marked (s). Figures marked (s) come from a sign-off run on that database, with
extracted parasitics at each corner.

Figures without a mark are the flow's own or, for eco-1 and route-5, the
ECO's extraction with sign-off's corner scaling. Records rc-fit, cts-buffers
and power-1 are studies on existing databases and have no row.

Notes on runs without a record of their own:

- place-1 rebuilt synthesis, floorplan and placement at full size (core
  2,080.32 x 1,300.32 um, 52.98% expected utilization). Its slack is the
  flow's, with the flow's constraints and ideal clocks.
- route-2 built the clock tree with Metal4 wire for clock nets (cts-2, the tree
  of route-3) and was stopped in the hold repair after global routing, once
  grt-1 and route-1 had shown that its layer adjustments sent nets around the
  array.
- clean-3 and clean-4 were ``make signoff`` runs from clones of 915f56c and
  6a79585, stopped before their sign-off (run record clean-5).
- route-5 is route-4's flow on the RTL with finding D2 fixed and the readout
  gate, with the ECO of that time. It stands in case route-6's steps after
  global routing had failed, and was not signed off.
- route-9 was built by ``make signoff`` from a clean clone of 8f4d5c0. A
  first start from 3597475 stopped at global placement, because the spare
  cells' script read its own variables as globals while the flow sources
  it inside a procedure. The sign-off run of ``make signoff`` failed only
  its record check, which still held route-8's figures; the record and
  release runs followed (run record release-1.2).
- grt-t1 built the clock tree again on route-8's placement, with the reset
  bypass timed, and routed it globally. grt-t2 and grt-t3 repeated only
  the global route on grt-t1's tree, each with another balance step.
- clean-7 was ``make signoff`` from a clean clone of 07c2a4b, after the
  record of route-9. It gave SIGNOFF PASS with 29 checks, the record among
  them, and every measurement met in 97 minutes. Its ``6_final.odb``,
  ``6_final.v``, ``5_2_route.odb`` and ``4_cts.odb`` equal route-9's byte
  for byte. Its GDS has the same length and differs in 1,386 bytes. A
  later comparison (run record padded-words-1) found no layer that differs
  and 231 records that differ only in the time of the write (one BGNLIB,
  230 BGNSTR).
- padded-words-1 was ``make signoff`` in the working tree at 5949962. Its
  base is release 1.2 rebuilt from 5e05517 (55 minutes, equal to route-9's
  checksums), and its change is a script on that base. The figures are
  sign-off's on the changed database.
- clean-8 was ``make signoff`` from a clean clone of 71160b5 with an empty
  home folder. It rebuilt release 1.2 from 5e05517 in 65 minutes, equal to
  route-9's checksums, made the change, and gave SIGNOFF PASS with 30
  checks, the record and ``frozen`` among them (``lock`` had nothing to
  compare in the clone), every measurement met and the saturation bench
  passing on both netlists, in 117 minutes. Its ``6_final.odb`` and
  ``6_final.v`` equal padded-words-1's byte for byte; its GDS differs only
  in the date stamps of 231 records.
- route-10 was the flow of 51da89b with the ECO of 02fc5ee, and route-10a
  the same routed database with the ECO of 51da89b, whose sign-off run was
  stopped once its clocks check had failed. route-11 was the flow and ECO
  of ef3ddf9 in the working tree.
- clean-10 was ``make signoff`` from a clean clone of ef3ddf9 with an empty
  home folder, in 128 minutes. Its ``6_final.odb`` and ``6_final.v`` equal
  route-11's byte for byte. Its sign-off failed only the record check,
  because the clone's record still held route-10's figures (run record
  release-2.0).
