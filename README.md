# Karpathos-CORR

Karpathos-CORR is a four-beam, eight-station fringe-stopping
cross-correlator slice in IHP SG13G2. It takes a 32-bit AXI4-Stream of
eight stations by four beams over four fine channels, stops the fringe of
each station-beam with a phase rotator, forms the 36 baselines of each beam
in eight complex multiply-accumulate lanes, and accumulates them in eight
two-port 256x32 SRAMs. Finished integrations drain through an asynchronous
FIFO to a 100 MHz AXI4-Stream, and a 20 MHz byte-wide register ring loads
phases, rates and the integration length. The block is one flat level of
about 31,000 cells plus the eight SRAMs, with three asynchronous clocks and
an early clock on the SRAMs.

Release 2.0 is the 150 MHz speed grade: the core clock runs at 6.6667 ns.
Releases 1.0 to 1.3 ran it at 137.5 MHz (7.2727 ns).

![placed cells of run route-11, coloured by unit](runs/units.png)

The picture shows the placed cells of run route-11 (release 2.0) coloured
by unit: the four SRAM rows at the east with the two bank channels between
them, the middle band with the phase bank, crossbars, lanes and FIFO, the
front end at the west, and the spare-cell clusters in green.

**Status.** Release 2.0 is signed off at 150 MHz: run route-11, built from
the RTL by `make signoff`, gives SIGNOFF PASS with 30 checks in its record
run and SIGNOFF PASS with 31 checks in its release run (run records closure-2.0 and
release-2.0). It has release 1.3's function, with `PADDED_WORDS`
saturating, LANES = 8 and the eight RM_IHPSG13_2P_256x32_c2_bm_bist SRAMs,
in a new layout with release 1.3's die, core and pins: sign-off's `frozen`
check holds its ports, pins, pin order and outline to release 1.3's layout,
rebuilt from commit 3c0fad3 and held to run padded-words-1's checksums
(`make release-1.3`), and fails on a copy with one pin moved (`make
check-footprint-fails`). `make signoff` from a clean clone of ef3ddf9
rebuilt route-11 byte for byte in 128 minutes, with release 1.2 and 1.3
rebuilt beside it (run clean-10); its sign-off failed only the record
check, since that clone's record still held route-10's figures. Every project measurement (`make
metrics`) passes, and sign-off has no pending item (there is no
`signoff/pending`). The kit's extra DRC rules, which run outside the
release, found no marker on route-11.

At 150 MHz the readout holds integrations shorter than 11 frames per
channel, where 137.5 MHz needed 10 (finding S1), and every crossing and
reset-pin bound is 6.0 ns in both modes, where releases 1.x had 7.0 ns
(finding S3). Both are in *Karpathos-CORR integration notes*, section
"Release 2.0 at 150 MHz". The one RTL change for timing, in `dump_ctrl`,
keeps every register and cycle and is proved equal to release 1.3's unit
(run record trial-2.0).

Release 1.3 stays buildable from commit 3c0fad3: run padded-words-1,
release 1.2's database with a metal-only change that makes `PADDED_WORDS`
saturate, SIGNOFF PASS with 31 checks in its release run, setup +0.236 ns
(func) and +1.773 ns (shift), hold +0.054 ns, idle power 7.14% (run records
padded-words-1 and release-1.3).

Release 1.2 stays buildable from commit 5e05517 and is the base of release
1.3: run route-9, SIGNOFF PASS with 30 checks in its release run, setup
+0.236 ns (func) and +1.773 ns (shift), hold +0.054 ns, insertion 2.15 ns,
skew outside the schedule 0.397 ns, idle power 7.14% (2.81 of 39.30 mW),
944 spare cells (run records margins-1, spares-1 and release-1.2).

Release 1.1 stays buildable from commit 5ee6918: run route-8, SIGNOFF PASS with 30 checks in its release run, setup +0.315 ns (func) and +0.015 ns (shift), hold +0.055 ns, insertion 2.36 ns, skew outside the schedule 0.594 ns, idle power 7.43% (2.90 of 39.00 mW), release 1.0's outline (run records power-2, release-1.1 and clean-5).

Release 1.0 stays buildable from commit 064087d: run route-6, SIGNOFF PASS with 30 checks in its release run, setup +0.379 ns, hold +0.054 ns, insertion 2.27 ns, skew outside the schedule 0.568 ns, idle power 14.81% (5.97 of 40.30 mW), the same outline (run records route-6 and release-1.0).

## Targets and results

Figures are from run route-11, the hand-off database of release 2.0, made
by the flow and the ECO at commit ef3ddf9: sign-off figures from
`signoff run signoff/karpathos_corr.toml --record` (`build/signoff/full`,
recorded in `runs/signoff.csv`), project figures from `make metrics` and
`make timing-classes`. The targets are those of release 2.0 at 150 MHz.

| target | limit | measured | source | met |
|---|---|---|---|---|
| setup, all modes and corners | WNS >= 0 at 6.6667 ns | +0.323 ns (func, slow), +1.456 ns (shift, slow) | sign-off slack | yes |
| hold, all modes and corners | >= 0 | +0.049 ns (fast) | sign-off slack | yes |
| crossings and reset pins | 6.0 ns bound, both modes | worst +2.037 ns (ring to core, slow); reset pins +4.076 ns (func), +1.456 ns (shift) | `make timing-classes` | yes |
| slew, capacitance, fanout | Liberty and SDC | no pin over | sign-off electrical | yes |
| clock-pin slew at typical | 150 ps, 140 ps for release 2.0 | 125.7 ps | sign-off clocks | yes |
| port registers near the mean arrival | sign-off window | met | sign-off clocks | yes |
| insertion delay per clock, slow | 2.7 ns | core 2.10, rd 1.39, ring 1.51 ns | `make metric-clocks` | yes |
| skew outside the schedule, slow | 0.55 ns | 0.381 ns (clk_core) | `make metric-clocks` | yes |
| SRAM clock offsets | within 150 ps of -0.8 ns, none over 1.5 ns | -0.805 to -0.876 ns, at most 76 ps from plan | `make metric-clocks` | yes |
| hold buffers | under 8% of cell area | 0.30% (139 cells) | `make metric-hold` | yes |
| idle over full-load cell power | 10% | 7.54% (3.18 of 42.12 mW) | `make metric-power` | yes |
| full-load power at 150 MHz | 44.0 mW (release 1.0's 40.30 mW x 150/137.5) | 42.12 mW of standard cells (47.85 mW more in the SRAMs) | `make metric-power` | yes |
| starting utilization | 53% +- 2 points | 52.83% | `make metric-utilization` | yes |
| footprint | release 1.3's die, core and pins | 2,081.28 x 1,304.10 um core, 2,788,149 um2 die, ports, pins, pin order and outline unchanged | sign-off frozen, placement, goals | yes |
| static IR drop per rail | 3% | 0.069% (0.83 mV) | sign-off ir | yes |
| signal layers | Metal1 to Metal5 | met | sign-off routing | yes |
| DRC (kit deck, main rules) and LVS | clean | 0 markers, clean | sign-off drc, lvs | yes |
| DRC, the kit's extra rules | clean, once on the final layout | no marker (89 minutes) | `signoff/karpathos_corr_extra_drc.toml` | yes |
| frame cycles | 18 | 18 | bench workload | yes |
| dump slots | 72 | 72 | bench workload | yes |
| back-pressure at 150 MHz | L = 11 with no hold, L = 10 held | 864.00 and 864.00 cycles per integration, waits 4 and 82 cycles | back-pressure bench | yes |
| line and branch coverage | 90% | 99.6%, 99.2% | sign-off coverage | yes |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | sign-off mutants | yes |
| scan shift through all 12 chains | pass | pass (7 x 558 and 559, 488, 489, 489, 89 flops) | `make metric-scan` | yes |
| control outputs known after reset | pass | pass (RTL, synthesized and final netlists, at 6.6667 ns) | `make metric-reset` | yes |
| reset race | pass at three corners | pass at slow, typical and fast, at 6.6667 ns | `make reset-race` | yes |
| cells | about 31,000 | 31,097 logic cells, buffers and ties aside | sign-off size | yes |
| spare cells | every register within 225 um of a spare of each kind | 1,280 cells in 80 clusters, farthest register 196.6 um (clk_core, buf2) | `make metric-spares` | yes |
| frame latency | 16 + N cycles with no dump in progress | RTL assertion holds in every bench run, 12 lockstep seeds and the latency plant at 6.6667 ns | bench, `make lockstep`, `make latency-plant` | yes |
| rebuild | equal byte for byte | `6_final.odb` and `6_final.v` equal route-11's; GDS differs in date stamps only | `make signoff` from a clone (clean-10) | yes |

Sign-off leaves the kit's extra DRC rules out, as a release of over
10,000 cells does, so they run in a configuration of their own
(`signoff/karpathos_corr_extra_drc.toml`, `--only drc`). Density rules fail
on the block alone, which has no fill (see the open items). The limits give
62,000 cells where the requirements estimate about 31,000, so the size
check allows twice the design. No check fails on it.

Release 2.0 changes the RTL of release 1.3 in `dump_ctrl` alone. The
dropped-word count formed its sum after the half swap, which arrives last
through the dump arbitration; the sum now comes from registers and the swap
only selects it. `make equiv-units` proves the unit equal to release 1.3's
from every shared state, `make lockstep` compares every output with release
1.3's in every cycle of 12 random runs at 6.6667 ns, and the released bench
passes. Earlier releases changed the RTL as follows. Two changes followed
the freeze at commit c42bead: a restart may close an integration behind a
close that waits for its swap (finding D2), and the readout output
registers are clock gated while the FIFO is empty (run record power-1).
Release 1.1 changes only clock gating, proved against release 1.0 (run
record equiv-1) and checked by the wake-up bench (`tests/wake`). Release
1.2 changes only the latency assertion of `corr_ctrl`, and release 1.3
`stream_out`, so that `PADDED_WORDS` saturates (run record equiv-2).

Release 2.0 mends the margins that releases 1.x kept in their base layers,
at their causes (run record trial-2.0 and closure-2.0). The clock-pin slew
of 146.0 ps came from a `clk_rd` leaf that reached three registers 750 um
away; such registers now get a buffer of their own, and the ECO gives a
twin driver to any register or gate clock pin over 125 ps at the typical
corner. The spare reach of 228.7 um came from holes of the fixed cluster
grid beside the SRAM keep-outs; clusters are now added beside the register
farthest from any cluster until every register is within 190 um at global
placement. A narrower grid, tried first on run route-10, moved the holes
and left a FIFO register 267.1 um from a spare.

## Open items and known weaknesses

The whole sign-off passes, and none of these is a limit of the specification.
The kit's density rules, which it leaves out, fail on the block alone (below).

- The worst input path, from `s_axis_tuser[1]`, reads +0.323 ns in
  sign-off, +0.313 ns in the block's own timing for the views and
  +0.375 ns in `make timing-classes`; the difference was not traced.
- The clock-pin slew is 125.7 ps, against 107.5 ps on route-10, at a bank
  2 product register. The ECO's twin step reads 125 ps at the routed
  database before its own edits, so a pin that its repair slows is not
  caught.
- The spare step prints, and does not stop, when it cannot bring every
  register within 190 um; only `make metric-spares` judges the reach.
- At global route the trial read -0.128 ns with our own rebuilt routes and
  the flow read -0.36 ns, with the same database and constraints. We did
  not find out which is nearer to extraction.
- Gate-level runs of the extra benches pass from all ones and three random
  start states. From other random starts some runs fail: a register on a
  closed clock gate whose reset net starts low keeps its start state in the
  kit's models, which clear a register only on a reset edge or a clock edge
  in reset. Starting the reset with a second pulse made those runs pass,
  which fits that cause without proving it; one back-pressure run with
  wrong dump data was not traced to its register.
- The back-pressure bench cannot tell a hold of one or two cycles that
  falls on a dump slot at L = 11 from none (by reasoning; not tested).
- The frame latency bound is decided and holds (see *Karpathos-CORR
  interface*, section "Latency"). Frames with a dump in their own window
  have no bound, and random traffic reaches the queued case only rarely, so
  `make latency-plant` drives it directly.
- `make equiv-units` proves the units under interface conditions; their
  composition through `corr_core` was not proved. The crossing of
  `PADDED_WORDS` into the core was not proved either.
- The locked bench still models `PADDED_WORDS` as wrapping; it never comes
  near the count. The saturation bench cuts every dump with the readout
  stalled and reads the count only while it is still.
- The three extra benches repeat one another's clocks, DUT hookup and
  checker start (about 85 lines between the back-pressure and wake-up
  benches, by the `duplicates` tool), since the locked bench package cannot
  take them.
- The limits give 62,000 cells where the requirements estimate about
  31,000, so the size check allows twice the design.
- The kit's density rules fail on the block alone: the block carries no
  Activ or metal fill and nothing on TopMetal2. On release 1.3 all 69
  markers of `signoff/karpathos_corr_density.toml` (`--only drc`) were
  minimum-density rules. They were not run again on release 2.0, which has
  no fill either. Fill has to be added, at the chip or in a fill step of the
  block, before tape-out.

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking, budgets and
  first synthesis
- `doc/interface.rst`: ports, registers, ring packets, dumps and resets,
  enough to verify from
- `doc/integration.rst`: notes for the chip integrator
- `doc/verification.rst`: the testbench, its results and known weaknesses
- `doc/design_review.rst`: review findings with their fixes and tests
- `runs/`: the table of flow runs, a record of each run that decided
  something, and layout pictures

## Building and testing

The tools are those of the machine: `signoff` (the sign-off command, which
this project needs and does not contain), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout, with
the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and may be
a link to a cache folder. The flow runs on 8 threads (`NUM_CORES`), and a
run repeats exactly only at that count.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, the back-pressure bench failing at 7.2727 ns, the unit proofs, the latency bench with its planted delay, mutants and coverage, the flow through detailed placement with the spare cells, the placed-design and floorplan checks, `signoff --early` |
| `make place`, `make cts`, `make route`, `make final` | the flow up to each stage |
| `make eco` | the timing and clock ECO on the routed database of the working flow, a stage of its own |
| `make signoff` | release 2.0 from the RTL with its ECO while release 1.3 is rebuilt beside it, the hand-off views, the whole sign-off, the project's own measurements and the extra benches on both netlists |
| `make base`, `make release-1.3` | release 1.2's database from the git history, held to run route-9's checksums; release 1.3 built by its own commit on it, held to run padded-words-1's |
| `make check-footprint-fails` | sign-off's frozen check failing on a copy of the final database with one pin moved |
| `make gatesim-extra`, `make gatesim-extra-fails` | every extra bench on the synthesized and final netlists (sign-off runs extra benches on the RTL alone), and the saturation bench failing on release 1.2's final netlist |
| `make backpressure-fails` | the back-pressure bench failing at 7.2727 ns, where L = 10 is not held |
| `make timing-classes` | the final layout's setup paths by unit and class, the crossing and reset-pin bounds and the port paths into every gate enable, in both modes at each corner |
| `make check-spares-used-fails` | the spare count, reach and list failing on a used spare left off the list (on release 1.2) |
| `make views`, `make check-views` | the hand-off views, and the macro model timed against the block |
| `make metrics` | the project's own measurements on the final layout |
| `make reset-race` | a timed gate-level run of the final netlist at the slow, typical and fast corners, with the reset edges swept |
| `make lockstep` | the working RTL beside release 1.3 (from the git history) on random traffic, every output compared in every cycle |
| `make latency-plant` | a frame queued behind a dump-delayed frame in a bench of its own, and the latency assertion failing on a planted one-cycle delay |
| `make equiv-units` | each unit whose gating changed in release 1.1 against release 1.0, `stream_out` of release 1.3 against release 1.2, `dump_ctrl` of release 2.0 against release 1.3, and the planted faults found |
| `make spare-list`, `make check-spares-fails` | the hand-off list of spare cells, and the reach check failing without one cluster |
| `signoff run signoff/karpathos_corr_extra_drc.toml --only drc --out build/signoff/extra_drc` | the kit's extra DRC rules on the final layout (about two hours) |
| `make rehearsal` | a metal-only rehearsal on a copy of release 1.2's layout: one spare buffer joined to a signal net, routed in metal alone, signed off with the base layers frozen (not released) |

`.ci/run` calls `make ci`.
