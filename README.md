# Karpathos-CORR

Karpathos-CORR is a four-beam, eight-station fringe-stopping
cross-correlator slice in IHP SG13G2. It stops the fringe of each
station-beam, accumulates the 36 baselines of each beam in eight complex
multiply-accumulate lanes and eight 256x32 two-port SRAMs, and drains
finished integrations to a 100 MHz AXI4-Stream. It is one flat block of
about 31,000 cells with three asynchronous clocks.

![placed cells of run route-15, coloured by unit](runs/units.png)

## Status

Release 2.2 is signed off at 150 MHz (`clk_core` at 6.6667 ns): commit
3c2aad7, run route-15. `make signoff` ran to its end from a clean clone of
3c2aad7: it rebuilt release 2.2 from the RTL, and releases 1.2 and 1.3
beside it, each equal to its checksums; sign-off gave SIGNOFF PASS; and
every project check in it passed (run record release-2.2, run clean-15b).
The release run at 3c2aad7 gave SIGNOFF PASS, and the kit's extra DRC
rules gave no marker on the filled GDS. It is release 2.1's function,
clocks, footprint and pins on a new layout, with 11.5% less standard-cell
power at full load and a repair of the status read (*Karpathos-CORR
interface*, section "Where requests meet"). Its views differ from release
2.1's by more than 50 ps, so the chip must be timed again with them
(*Karpathos-CORR integration notes*, section "Interface change in release
2.2"). Sign-off's timing does not see the fill, so `make fill-timing`, the
project's own check, stands in for it and times every endpoint with the
fill. Earlier releases are in *Karpathos-CORR release notes*.

## Targets and results

Figures are from run route-15 at 150 MHz, from sign-off, `make metrics`,
`make fill-timing`, `make timing-classes` and the benches. Where the fill
changes a figure, the second figure is with the fill.

| target | limit | measured |
|---|---|---|
| setup, all modes and corners | >= 0 | +0.268 ns, +0.071 ns with fill (func, slow) |
| hold | >= 0 | +0.033 ns, +0.035 ns with fill (fast) |
| crossings and reset pins | 6.0 ns bound | worst +2.226 ns (ring to core), reset pins +1.585 ns (shift) |
| slew, capacitance | Liberty and SDC | no pin over, also with fill |
| clock-pin slew, typical | 140 ps | 119.5 ps, 122.6 ps with fill |
| insertion delay, slow | 2.7 ns | core 2.17, rd 1.27, ring 1.53 ns; core 2.32 ns with fill |
| skew outside the schedule, slow | 0.55 ns | 0.431 ns, 0.496 ns with fill |
| SRAM clock offsets | within 150 ps of -0.8 ns | -0.773 to -0.868 ns; 47 ps off with fill |
| hold buffers | under 8% of cell area | 0.32% (147 cells) |
| full-load cell power with fill, released window | 0.90 of release 2.1's (38.71 mW) | 38.05 mW (0.885); 37.27 mW without fill |
| full-load cell power with fill, steady window | 0.90 of release 2.1's (44.97 mW) | 44.11 mW (0.883); 43.21 mW without fill |
| idle cell power with fill | release 2.1's 3.311 mW, and 10% of full load | 3.22 mW (8.45%) |
| SRAM power | release 2.1's 47.85 mW | 47.85 mW (released window) |
| static IR drop per rail | 3% | 0.103% (1.24 mV, VDD) |
| density | the kit's rules | all pass but TM2.c, TopMetal2 being the chip's |
| extra DRC rules | the kit's, once on the filled layout | 862 rules, no marker (8,442 s) |
| fill band | 0.42 um metal, 3.0 um TopMetal1, 1.1 um Activ | 10.08 um metal, 1.10 um Activ, 1.44 um GatPoly |
| footprint | release 1.3's die, core and pins | unchanged (sign-off `frozen`) |
| DRC and LVS | clean | clean with the fill |
| frame cycles, dump slots | 18, 72 | 18, 72 |
| back-pressure | L = 11 with no hold, L = 10 held | passes in sign-off's extra bench |
| line and branch coverage | 90% | 99.6%, 99.2% |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 |
| gate-level extra benches | 16 random starts, both netlists | 180 of 180 runs pass on each, the status bench among them |
| scan shift through 12 chains | pass | pass |
| outputs known after reset | pass | pass on RTL and both netlists |
| spare cells | every register within 225 um | 1,200 cells, farthest 201.2 um |
| starting utilization | 53% +- 2 points | 52.68% |
| reset race, three corners | pass | pass at typical, slow and fast |
| rebuild from a clean clone | equal byte for byte | database, netlist and filled GDS equal; `make signoff` in a clone of 3c2aad7 passed |
| hand-off Liberty | no arc more optimistic than sign-off | largest excess 2.3 ps (5 ps tolerance), both modes |
| views against release 2.1 | within 50 ps, or an interface change | interface change: 1,330 arc tables and the `clk_core` reference arrivals moved |

## Open items

Release 2.2:

- The views moved beyond 50 ps of release 2.1's (interface change). The
  chip's timing against the release 2.2 views has not been run here.
- Two of sign-off's control mutants survive the locked bench: 102
  (`stage_data[1] == HOP_TARGET` stuck at 1 in `ring_node`, reaching
  `status_request`) and 107 (`core_up & status_waiting & !status_again &
  !status_request` stuck at 1 in `config_xfer`, reaching
  `snapshot_arrived`). No test was added for either, and why the bench
  misses them was not traced.
- The block has 1,200 spare cells against release 2.1's 1,280; the spare
  step adds clusters only where a register is beyond reach.
- Within one OpenROAD session the resizer stopped on RSZ-0074 and EST-0104
  in the ECO's later rounds, so each closing round now runs in a session of
  its own. The state that causes it was not traced (run record route-15).
- The status bench reads only `FRAMES`, behind a three-byte cut-off read.
  Sign-off's own runs of it cannot hold the acknowledge late, so its late
  case runs only in `make status-fails` and `make gatesim-extra`. With the
  acknowledge one edge late, every read 4 cycles behind a cut-off read
  returns `NOCORE`, which the interface allows. `make lockstep` against
  release 2.1 passes at 8a8f34d, so its random ring traffic never met the
  repaired case.
- `duplicates --change` lists the new miters of `phase_bank`,
  `frame_buffer` and `dump_ctrl` as repeating the release 1.1 miters'
  wiring, and the timed run's port replay as repeating the benches'
  instance of the block (about 30 lines each).

Carried from release 2.1, none of them a limit of the specification:

- TopMetal2 is left to the chip, so the block alone fails TM2.c (0% against
  25%). The chip must place about 697,000 um2 of TopMetal2 over it.
- The fill timing takes the fill as grounded metal. Floating fill, which
  couples neighbours through it, is not modelled.
- The gate-level power-up run (resets low from time zero) passes from
  seed1 only with the cell models that Yosys writes from the Liberty file,
  which clear a register only on an edge of its reset. The kit's own cell
  models clear at the level of the reset, and `make gatesim-kit` runs the
  power-up case on them.
- The hand-off Liberty holds for the drivers that the hand-off SDC names,
  and its clock insertion arcs are not compared with sign-off.
- The fill blocks a later metal-only ECO, which must take it out locally.
- The back-pressure bench cannot tell a hold of one or two cycles on a dump
  slot at L = 11 from none (by reasoning, not tested).
- Frames with a dump in their own window have no latency bound
  (*Karpathos-CORR interface*, section "Latency"), so `make latency-plant`
  drives that case.
- The unit proofs do not cover their composition in `corr_core` or the
  crossing of `PADDED_WORDS`. The locked bench models `PADDED_WORDS` as
  wrapping.
- The three extra benches repeat about 85 lines of set-up and the 93 lines
  of the reset sequence and reset-net check, because the locked bench
  package cannot take them.
- The limits give 62,000 cells against the estimated 31,000, and the size
  check allows 1.5 x 62,000 = 93,000 synthesized cells, three times the
  estimate.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls |
| `make signoff` | the release from the RTL with release 1.3 beside it, the whole sign-off, the checksums, the fill and Liberty checks, `make fill-timing`, `make metrics` and the extra benches |
| `make place`, `cts`, `route`, `final`, `eco` | the flow to each stage, and the ECO on the routed database |
| `make base`, `make release-1.3` | releases 1.2 and 1.3 rebuilt from the git history and held to their checksums |
| `make metrics`, `make spare-list` | the project's own measurements on the final layout, and the hand-off spare list |
| `make timing-classes` | setup paths by class, crossing and reset-pin bounds and gate enables, both modes, every corner |
| `make views`, `check-views`, `check-liberty` | the hand-off views, the macro model timed against the block, and every Liberty arc against sign-off |
| `make fill-timing`, `make check-fill` | every endpoint timed with the fill, and the fill band and TopMetal2 on the GDS |
| `make gatesim-extra`, `make gatesim-kit` | the extra benches on the synthesized and final netlists, and their power-up case on the kit's own cell models |
| `make metric-power-timed`, `make compare-views` | full load with the typical corner's delays, and the views against release 2.1's, then release 2.2's own after its interface change |
| `make reset-race` | the final netlist with SDF at three corners, reset edges swept |
| `make lockstep`, `make equiv-units` | release 2.1 beside the RTL on random traffic, and the unit proofs |
| `make latency-plant` | a queued frame, and the latency assertion failing on a planted delay |
| `make check-footprint-fails`, `check-spares-fails`, `check-spares-used-fails`, `gatesim-extra-fails`, `backpressure-fails`, `status-fails`, `fill-timing-fails`, `check-liberty-fails`, `check-spares-stops`, `check-eco-stops` | each check or flow step failing or stopping on a planted bad input |

## Documents

The specification, interface, integration, verification, design review
and release documents are in `doc/`, and the run table and run records in `runs/`.

## Tools

The project needs `signoff`, the sign-off command of the machine, and only
SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, SymbiYosys with z3, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. The flow runs on 8
threads (`NUM_CORES`), and a run repeats exactly only at that count.

Sign-off runs the extra benches on the RTL alone, so `make gatesim-extra`
runs them on the netlists. Its extraction does not see fill shapes, so
`make fill-timing` times the filled layout in its place. It leaves the
kit's extra DRC rules out of a release of over 10,000 cells and density
unless asked, so they run in configurations of their own
(`signoff/karpathos_corr_extra_drc.toml` and
`signoff/karpathos_corr_density.toml`, `--only drc`). The SRAMs are black
boxes in DRC and LVS. Sign-off has no pending item.

The metal-only rehearsal of release 1.2 (`eco/rehearsal`, `make
rehearsal`) is kept outside the build and CI. It was last run at e0d4805
(run record rehearsal-1). The probes `scripts/grt_probe.tcl` and
`scripts/crossing_nets.tcl` (run record gap-1, at ff91c21) and
`scripts/module_cells.py` (at b309d8c) are outside the build and CI too.
