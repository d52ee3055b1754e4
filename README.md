# Karpathos-CORR

Karpathos-CORR is a four-beam, eight-station fringe-stopping
cross-correlator slice in IHP SG13G2. It takes a 32-bit AXI4-Stream of
eight stations by four beams over four fine channels at 137.5 MHz, stops
the fringe of each station-beam with a phase rotator, forms the 36
baselines of each beam in eight complex multiply-accumulate lanes, and
accumulates them in eight two-port 256x32 SRAMs. Finished integrations
drain through an asynchronous FIFO to a 100 MHz AXI4-Stream, and a 20 MHz
byte-wide register ring loads phases, rates and the integration length.
The block is one flat level of about 31,000 cells plus the eight SRAMs,
with three asynchronous clocks and an early clock on the SRAMs.

![placed cells of run padded-words-1, coloured by unit](runs/units.png)

The picture shows the placed cells of run padded-words-1 (release 1.3)
coloured by unit: the four SRAM rows at the east with the two bank
channels between them, the middle band with the phase bank, crossbars,
lanes and FIFO, the front end at the west, and the spare-cell clusters in
green.

**Status.** Release 1.3 is signed off: commit 3c0fad3 with the database
of run padded-words-1. It is a
metal-only change of release 1.2: `PADDED_WORDS` now saturates at 65535
like the other event counters, made on release 1.2's database with one
spare cell (`spare_50_mux2`) and new wiring in Metal1 to Metal4 and Via1 to
Via3 alone (run record padded-words-1). The whole sign-off on it gives
SIGNOFF PASS with 30 checks, with the base layers, placement, pins and
clock tree frozen against release 1.2 and 4 nets rerouted, recorded in
`runs/signoff.csv`; its release run (`--release`, SIGNOFF PASS with 31
checks) is in run record release-1.3. The commits after 3c0fad3 change
documents, start the saturation bench's checkers two edges into the reset
for its gate-level runs, add those runs to `make signoff`
(`make gatesim-extra`) and share one reader of the used-spare list; none
changes the database. Every
project measurement (`make metrics`) passes, and no item stands open
(there is no `signoff/pending`). `make signoff` rebuilds release 1.2 from
its own sources in the history, checks it byte for byte against run
route-9, applies the change and signs it off: from a clean clone of
71160b5 it gave SIGNOFF PASS, every measurement met and the same database
byte for byte in 117 minutes (run clean-8, run record release-1.3).

Release 1.2 stays buildable from commit 5e05517 and is the base of release
1.3: run route-9, SIGNOFF PASS with 30 checks in its release run, setup
+0.236 ns (func) and +1.773 ns (shift), hold +0.054 ns, insertion 2.15 ns,
skew outside the schedule 0.397 ns, idle power 7.14% (2.81 of 39.30 mW),
944 spare cells (run records margins-1, spares-1 and release-1.2).

Release 1.1 stays buildable from commit 5ee6918: run route-8, SIGNOFF PASS with 30 checks in its release run, setup +0.315 ns (func) and +0.015 ns (shift), hold +0.055 ns, insertion 2.36 ns, skew outside the schedule 0.594 ns, idle power 7.43% (2.90 of 39.00 mW), release 1.0's outline (run records power-2, release-1.1 and clean-5).

Release 1.0 stays buildable from commit 064087d: run route-6, SIGNOFF PASS with 30 checks in its release run, setup +0.379 ns, hold +0.054 ns, insertion 2.27 ns, skew outside the schedule 0.568 ns, idle power 14.81% (5.97 of 40.30 mW), the same outline (run records route-6 and release-1.0).

## Targets and results

Figures are from run padded-words-1, the hand-off database of release
1.3, made by `make signoff` at commit 5949962: sign-off figures from
`signoff run signoff/karpathos_corr.toml` (`build/signoff/full`, recorded
in `runs/signoff.csv`), project figures from `make metrics`. The change
touches no base layer, so the figures that the layout sets are those of
run route-9 within a picosecond.

| target | limit | measured | source | met |
|---|---|---|---|---|
| setup, all modes and corners | WNS >= 0 | +0.236 ns (func, slow), +1.773 ns (shift, slow) | sign-off slack | yes |
| hold, all modes and corners | >= 0 | +0.054 ns (fast) | sign-off slack | yes |
| slew, capacitance, fanout | Liberty and SDC | no pin over | sign-off electrical | yes |
| clock-pin slew at typical | 150 ps | 146.0 ps | sign-off clocks | yes |
| port registers near the mean arrival | sign-off window | met | sign-off clocks | yes |
| insertion delay per clock, slow | 2.7 ns | core 2.15, rd 1.36, ring 1.46 ns | `make metric-clocks` | yes |
| skew outside the schedule, slow | 0.6 ns, 0.55 ns at hand-off | 0.397 ns (clk_core) | `make metric-clocks` | yes |
| SRAM clock offsets (hand-off) | within 150 ps of -0.8 ns, none over 1.5 ns | -0.775 to -0.841 ns, at most 41 ps from plan | `make metric-clocks` | yes |
| hold buffers (hand-off) | under 8% of cell area | 0.35% (162 cells) | `make metric-hold` | yes |
| idle over full-load cell power (hand-off) | 15%, and 10% from release 1.1 on, full load at most 40.30 mW | 7.14% (2.81 of 39.30 mW) | `make metric-power` | yes |
| starting utilization | 53% | 52.80% | `make metric-utilization` | yes |
| outline | 1.6:1, die at most 2,800,000 um2 | 2,081.3 x 1,304.1 um core, 2,788,150 um2 die | sign-off placement, goals | yes |
| static IR drop per rail | 3% | 0.087% (1.05 mV) | sign-off ir | yes |
| signal layers | Metal1 to Metal5 | met | sign-off routing | yes |
| DRC (kit deck, main rules) and LVS | clean | 0 markers, clean | sign-off drc, lvs | yes |
| frame cycles | 18 | 18 | bench workload | yes |
| dump slots | 72 | 72 | bench workload | yes |
| commit with no integration open | within 8 clk_core cycles | 5 | bench reset_sweep | yes |
| line and branch coverage | 90% | 99.6%, 99.2% | sign-off coverage | yes |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | sign-off mutants | yes |
| scan shift through all 12 chains | pass | pass (7 x 558 and 559, 488, 489, 489, 89 flops) | `make metric-scan` | yes |
| control outputs known after reset | pass | pass (RTL, synthesized and final netlists) | `make metric-reset` | yes |
| cells | about 31,000 | 31,069 logic cells, buffers and ties aside | sign-off size | yes |
| spare cells (hand-off) | every register within 230 um of a spare of each kind | 944 cells in 59 clusters, farthest register 228.7 um | `make metric-spares` | yes |
| metal-only change (release 1.3) | base layers, placement, pins and clock tree of release 1.2 kept | 0 cells added, removed, resized or moved, 4 nets rerouted, no clock net | sign-off frozen | yes |
| mask list (release 1.3) | no base layer differs | Metal1 to Metal4 and Via1 to Via3 differ, no other layer | `make masks` | yes |
| `PADDED_WORDS` | saturates at 65535, cleared by `rst_rd_n` alone | 65,535 after 66,384 padded words, 0 after `rst_rd_n`, on the RTL and both netlists | saturation bench, `make gatesim-extra` | yes |
| frame latency | 16 + N cycles with no dump in progress, and the interface's bound behind a dump-delayed frame | RTL assertion holds in every bench run and 12 lockstep seeds | bench, `make lockstep`, `make latency-plant` | yes |

Sign-off leaves the kit's extra DRC rules out, as a release of over
10,000 cells does. They ran on route-9 in a configuration of their own
(`signoff/karpathos_corr_extra_drc.toml`, `--only drc`) and found no
marker in the main or the extra rules, in 110 minutes (run record
release-1.2), and again on padded-words-1, with the same result in 98
minutes (run record release-1.3).
Density rules fail on the block alone, which has no fill (see the open
items). The limits give
62,000 cells where the requirements estimate about 31,000, so the size
check allows twice the design. No check fails on it.

Two RTL changes followed the freeze at commit c42bead, each with its
reason: a restart may close an integration behind a close that waits for
its swap (finding D2, found by the status check of `test=random`), and the
readout output registers are clock gated while the FIFO is empty (run
record power-1). The power runs hold the ring quiet, as the requirements'
idle condition says. Release 1.1 changes only clock gating, each enable
open in every cycle in which a register behind it would change: the
released bench passes unchanged, `make lockstep` compares every output
with release 1.0's in every cycle of random traffic, and a wake-up bench
(`tests/wake`, an extra bench of the sign-off) wakes each gate after long
idle spells. `make equiv-units` proves each changed unit against release
1.0 with the gates taken as enables (run record equiv-1). Release 1.2
changes the RTL only in the latency assertion of `corr_ctrl`, which
synthesis removes. Release 1.3 changes `stream_out` alone, so that
`PADDED_WORDS` saturates, and is checked by a saturation bench (an extra
bench of the sign-off), two unit proofs against release 1.2 and `make
lockstep` against release 1.2 (run record equiv-2 and *Karpathos-CORR
verification*).

Release 1.3 is made the way a block is changed after its base masks: the
base is release 1.2's database, rebuilt from its sources and checked byte
for byte, and a script (`eco/padded_words/padded_words.tcl`) turns one
spare mux2 into `D15 = Q15 | D15` of the count's top bit, which equals the
new RTL in every state (run record padded-words-1). The detailed router
found 1,125 markers in release 1.2's clean wiring, every one on a clock
net's non-default spacing at a pin landing that it had itself drawn at
default spacing, and ripped up those nets. The script sets the rules aside
while it routes and gives every other net its original wire back, so only
the four nets of the change are rerouted and no clock net changes.

Route-8 left two margins thin, and route-9 restores both at their causes
(run record margins-1). The registers ahead of the latest hung from the
front-end and bank gates, whose leaves the balance step had judged on
time; the balance now delays whole gates first, and the ECO delays every
leaf that is still early. The shift-mode reset bypass was never timed in
the flow, so the shadow clear of about 1,300 loads was a chain of the
smallest buffers; the flow now times it against 6.5 ns.

## Open items and known weaknesses

The whole sign-off passes, and none of these is a limit of the specification.
The kit's density rules, which it leaves out, fail on the block alone (below).

- The spare reach is 228.7 um against 230 um, unchanged by release 1.3.
  The farthest registers sit in the bank channels beside the column gap,
  which takes no cells, and more clusters within 2% of the area do not
  bring it much below 200 um. Release 1.3 took `spare_50_mux2`; no kind is
  used up near the change (mux2 still within 227.5 um), while taking the
  nearer `spare_15_mux2` would have left mux2 at 261.9 um.
- The clock-pin slew at the typical corner is 146.0 ps against 150 ps
  (route-8 140.2 ps), at a `clk_rd` register; the rise was not traced.
  Functional setup is +0.236 ns. Both live in the base layers, which
  release 1.3 keeps.
- The skew of route-9 rests on the ECO's leaf rule: global routing judged
  the FIFO word leaves on time, and extraction found them early.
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
- In release 1.3 the router's copies of 349 held wires were rewritten, and
  the new wiring was routed against those copies. The originals are put
  back, and sign-off's routing and DRC checks pass on them; the copies
  were not compared with the originals shape by shape.
- The limits give 62,000 cells where the requirements estimate about
  31,000, so the size check allows twice the design.
- The kit's density rules fail on the block alone: the block carries no
  Activ or metal fill and nothing on TopMetal2, so all 69 markers of
  `signoff/karpathos_corr_density.toml` (`--only drc`, run once on
  padded-words-1, 12 minutes) are minimum-density rules: global Activ,
  Metal1 to Metal5, TopMetal1 and TopMetal2 density, and the 25% coverage
  of 800 x 800 um windows on Metal1 to Metal5. The release run leaves
  density out. Fill has to be added, at the chip or in a fill step of the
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
| `make ci` | the test command: bench, the unit proofs, the latency bench with its planted delay, mutants and coverage, the flow through detailed placement with the spare cells, the placed-design and floorplan checks, `signoff --early` |
| `make place`, `make cts`, `make route`, `make final` | the flow up to each stage |
| `make eco` | the timing and clock ECO on the routed database of the working flow, a stage of its own |
| `make signoff` | release 1.2 rebuilt from its sources and checked (`make base`), the metal-only change of release 1.3 (`make fix`), the hand-off views, the mask list, the whole sign-off, the project's own measurements and the saturation bench on both netlists |
| `make base`, `make fix` | release 1.2's database from the git history, held to run route-9's checksums; the release 1.3 change on it, its final report and GDS, and the instance check |
| `make gatesim-extra`, `make gatesim-extra-fails` | the saturation bench on the synthesized and final netlists (sign-off runs extra benches on the RTL alone), and the same bench failing on release 1.2's final netlist |
| `make masks`, `make check-masks-fails` | the layer-by-layer XOR of the release GDS against release 1.2's, failing on any base layer; and that check failing on a planted Activ box |
| `make check-instances-fails`, `make check-spares-used-fails` | the instance check failing on a copy with one moved cell; the spare count, reach and list failing on a used spare left off the list |
| `make views`, `make check-views` | the hand-off views, and the macro model timed against the block |
| `make metrics` | the project's own measurements on the final layout |
| `make reset-race` | a timed gate-level run of the final netlist at the slow, typical and fast corners, with the reset edges swept |
| `make lockstep` | the working RTL beside release 1.2 (from the git history) on random traffic, every output compared in every cycle |
| `make latency-plant` | a frame queued behind a dump-delayed frame in a bench of its own, and the latency assertion failing on a planted one-cycle delay |
| `make equiv-units` | each unit whose gating changed in release 1.1, proved against release 1.0, `stream_out` of release 1.3 against release 1.2 and its count alone, and the planted faults found |
| `make spare-list`, `make check-spares-fails` | the hand-off list of spare cells, and the reach check failing without one cluster |
| `signoff run signoff/karpathos_corr_extra_drc.toml --only drc --out build/signoff/extra_drc` | the kit's extra DRC rules on the final layout (about two hours) |
| `make rehearsal` | a metal-only rehearsal on a copy of release 1.2's layout: one spare buffer joined to a signal net, routed in metal alone, signed off with the base layers frozen (not released) |

`.ci/run` calls `make ci`.
