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

![placed cells of run route-8, coloured by unit](runs/units.png)

The picture shows the placed cells of run route-8 coloured by unit: the
four SRAM rows at the east with the two bank channels between them, the
middle band with the phase bank, crossbars, lanes and FIFO, and the front
end at the west.

**Status.** Release 1.1 is signed off. The whole sign-off (`signoff run signoff/karpathos_corr.toml`) on run route-8 gives SIGNOFF PASS with 29 checks passed, recorded in `runs/signoff.csv`. Release 1.1 gates the core's control registers and hangs the phase bank's and the frame buffer's fine gates behind a second gate, which brings idle standard-cell power from 14.81% to 7.43% of full load with no change of function (run record power-2). Every project measurement (`make metrics`) passes, and no item stands open (there is no `signoff/pending`). Release 1.1 is commit 5ee6918 with the database of run route-8: its release run (`--release`) gives SIGNOFF PASS with 30 checks, the record among them (run record release-1.1). `make signoff` from a clean clone of 5ee6918 rebuilds the same database, byte for byte, and gives SIGNOFF PASS with every measurement met (run clean-5, 98 minutes on 8 threads).

Release 1.0 stays buildable from commit 064087d: run route-6, SIGNOFF PASS with 30 checks in its release run, setup +0.379 ns, hold +0.054 ns, insertion 2.27 ns, skew outside the schedule 0.568 ns, idle power 14.81% (5.97 of 40.30 mW), the same outline (run records route-6 and release-1.0).

## Targets and results

Figures are from run route-8, the hand-off database of release 1.1, made
with the flow of commit 5ee6918: sign-off figures from `signoff run
signoff/karpathos_corr.toml` (`build/signoff/full`, recorded in
`runs/signoff.csv`), project figures from `make metrics`.

| target | limit | measured | source | met |
|---|---|---|---|---|
| setup, all modes and corners | WNS >= 0 | +0.315 ns (func, slow), +0.015 ns (shift, slow) | sign-off slack | yes |
| hold, all modes and corners | >= 0 | +0.055 ns (fast) | sign-off slack | yes |
| slew, capacitance, fanout | Liberty and SDC | no pin over | sign-off electrical | yes |
| clock-pin slew at typical | 150 ps | 140.2 ps | sign-off clocks | yes |
| port registers near the mean arrival | sign-off window | met | sign-off clocks | yes |
| insertion delay per clock, slow | 2.7 ns | core 2.36, rd 1.26, ring 1.56 ns | `make metric-clocks` | yes |
| skew outside the schedule, slow | 0.6 ns | 0.594 ns (clk_core) | `make metric-clocks` | yes |
| SRAM clock offsets (hand-off) | within 150 ps of -0.8 ns, none over 1.5 ns | -0.802 to -0.817 ns, at most 17 ps from plan | `make metric-clocks` | yes |
| hold buffers (hand-off) | under 8% of cell area | 0.15% (66 cells) | `make metric-hold` | yes |
| idle over full-load cell power (hand-off) | 15%, and 10% for release 1.1 | 7.43% (2.90 of 39.00 mW) | `make metric-power` | yes |
| starting utilization | 53% | 52.80% | `make metric-utilization` | yes |
| outline | 1.6:1, die at most 2,800,000 um2 | 2,081.3 x 1,304.1 um core, 2,788,150 um2 die | sign-off placement, goals | yes |
| static IR drop per rail | 3% | 0.078% (0.93 mV) | sign-off ir | yes |
| signal layers | Metal1 to Metal5 | met | sign-off routing | yes |
| DRC (kit deck, main rules) and LVS | clean | 0 markers, clean | sign-off drc, lvs | yes |
| frame cycles | 18 | 18 | bench workload | yes |
| dump slots | 72 | 72 | bench workload | yes |
| commit with no integration open | within 8 clk_core cycles | 5 | bench reset_sweep | yes |
| line and branch coverage | 90% | 99.6%, 99.1% | sign-off coverage | yes |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | sign-off mutants | yes |
| scan shift through all 12 chains | pass | pass (7 x 558 and 559, 488, 489, 489, 89 flops) | `make metric-scan` | yes |
| control outputs known after reset | pass | pass (RTL, synthesized and final netlists) | `make metric-reset` | yes |
| cells | about 31,000 | 31,069 logic cells, buffers and ties aside | sign-off size | yes |

Sign-off leaves the kit's extra DRC rules out, as a release of over
10,000 cells does: with them in, two parts of the deck outran the
time-out on this core. Density rules were not checked. The limits give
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
idle spells.

Two margins of route-8 are small: setup in shift mode at the slow corner
is +0.015 ns (a `rst_ring_n` path to the ring's shadow registers with
`test_mode` high, +0.315 ns in func), and skew outside the schedule is
0.594 ns against 0.6 ns. Both are met.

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
| `make ci` | the test command: bench, mutants and coverage, the flow through detailed placement, the placed-design and floorplan checks, `signoff --early` |
| `make place`, `make cts`, `make route`, `make final` | the flow up to each stage |
| `make eco` | the timing and clock ECO on the routed database, a stage of its own |
| `make signoff` | the whole flow to GDS with the ECO, the hand-off views (`make views`), the whole sign-off and the project's own measurements |
| `make views`, `make check-views` | the hand-off views, and the macro model timed against the block |
| `make metrics` | the project's own measurements on the final layout |
| `make reset-race` | a timed gate-level run of the final netlist at the slow, typical and fast corners, with the reset edges swept |
| `make lockstep` | the working RTL beside release 1.0 (from the git history) on random traffic, every output compared in every cycle |

`.ci/run` calls `make ci`.
