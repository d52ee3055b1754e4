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

![placed cells of run route-6, coloured by unit](runs/units.png)

The picture shows the placed cells of run route-6 coloured by unit: the
four SRAM rows at the east with the two bank channels between them, the
middle band with the phase bank, crossbars, lanes and FIFO, and the front
end at the west.

**Status.** Signed off. The whole sign-off (`signoff run signoff/karpathos_corr.toml`) on run route-6 gives SIGNOFF PASS with 29 checks passed, and the release run (`--release`) gives SIGNOFF PASS with 30, the record among them. `make signoff` from a clean clone rebuilds the same database, byte for byte, and gives SIGNOFF PASS with every measurement met: once at commit fe3b329 (run clean-1, 87 minutes on 8 threads) and once at commit f905edf with the present bench (run clean-2). Every project measurement (`make metrics`) passes, and no item stands open (there is no `signoff/pending`). Release 1.0 is commit 064087d with the database of run route-6 (run record release-1.0).

## Targets and results

Figures are from run route-6, the hand-off database, made with the flow of
commit 9b83a52: sign-off figures from `signoff run
signoff/karpathos_corr.toml` (`build/signoff/full`, recorded in
`runs/signoff.csv`), project figures from `make metrics`. Runs clean-1
and clean-2 rebuilt the same database from clean clones and gave the same
figures, except the mutants row, which comes from the present bench in
clean-2.

| target | limit | measured | source | met |
|---|---|---|---|---|
| setup, all modes and corners | WNS >= 0 | +0.379 ns (func, slow) | sign-off slack | yes |
| hold, all modes and corners | >= 0 | +0.054 ns (fast) | sign-off slack | yes |
| slew, capacitance, fanout | Liberty and SDC | no pin over | sign-off electrical | yes |
| clock-pin slew at typical | 150 ps | 125.6 ps | sign-off clocks | yes |
| port registers near the mean arrival | sign-off window | met | sign-off clocks | yes |
| insertion delay per clock, slow | 2.7 ns | core 2.27, rd 1.32, ring 1.54 ns | `make metric-clocks` | yes |
| skew outside the schedule, slow | 0.6 ns | 0.568 ns (clk_core) | `make metric-clocks` | yes |
| SRAM clock offsets (hand-off) | within 150 ps of -0.8 ns, none over 1.5 ns | -0.797 to -0.902 ns, at most 102 ps from plan | `make metric-clocks` | yes |
| hold buffers (hand-off) | under 8% of cell area | 0.30% (136 cells) | `make metric-hold` | yes |
| idle over full-load cell power (hand-off) | 15% | 14.81% (5.97 of 40.30 mW) | `make metric-power` | yes |
| starting utilization | 53% | 52.85% | `make metric-utilization` | yes |
| outline | 1.6:1, die at most 2,800,000 um2 | 2,081.3 x 1,304.1 um core, 2,788,150 um2 die | sign-off placement, goals | yes |
| static IR drop per rail | 3% | 0.068% (0.82 mV) | sign-off ir | yes |
| signal layers | Metal1 to Metal5 | met | sign-off routing | yes |
| DRC (kit deck, main rules) and LVS | clean | 0 markers, clean | sign-off drc, lvs | yes |
| frame cycles | 18 | 18 | bench workload | yes |
| dump slots | 72 | 72 | bench workload | yes |
| commit with no integration open | within 8 clk_core cycles | 5 | bench reset_sweep | yes |
| line and branch coverage | 90% | 99.6%, 99.1% | sign-off coverage | yes |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (run clean-2) | sign-off mutants | yes |
| scan shift through all 12 chains | pass | pass (7 x 558 and 559, 488, 489, 489, 89 flops) | `make metric-scan` | yes |
| control outputs known after reset | pass | pass (RTL, synthesized and final netlists) | `make metric-reset` | yes |
| cells | about 31,000 | 31,207 logic cells at synthesis, 45,271 placed with tree, repair and fill | sign-off size, layout | yes |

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
idle condition says.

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

`.ci/run` calls `make ci`.
