# Karpathos-CORR

Karpathos-CORR is a four-beam, eight-station fringe-stopping
cross-correlator slice in IHP SG13G2. It stops the fringe of each
station-beam, accumulates the 36 baselines of each beam in eight complex
multiply-accumulate lanes and eight 256x32 two-port SRAMs, and drains
finished integrations to a 100 MHz AXI4-Stream. It is one flat block of
about 31,000 cells with three asynchronous clocks.

![placed cells of run route-12, coloured by unit](runs/units.png)

## Status

Release 2.1 is signed off at 150 MHz (`clk_core` at 6.6667 ns): commit
ebd2385, run route-12, SIGNOFF PASS in its record and release runs (run
records fill-1 and release-2.1). Sign-off's timing does not see the fill,
so `make fill-timing`, the project's own check, stands in for it and times
every endpoint with the fill. What the chip needs is in *Karpathos-CORR
integration notes*, and earlier releases are in *Karpathos-CORR release
notes*. The table below is release 2.1's.

Main now holds the work toward release 2.2. It must take full-load
standard-cell power 10% below release 2.1's, and it carries a repair of
the status read: a read of `STATUS`, `FRAMES` or `WORDS` right behind a
read cut off after its `ADDR` byte returned the older request's snapshot.
Release 2.1 has that fault (*Karpathos-CORR interface*, section "Where
requests meet", gives the behaviour now). Five units differ from release
2.1. Four changed for power and are proved equal to release 2.1 at their
ports (run record power-3), and `config_xfer` is proved equal outside the
repaired case, which the status bench (`make status-fails`) covers. At the
clock-tree step the power changes take 11.4% off full load.

The release 2.2 layout, run route-15, has not come through the ECO's
closing rounds: its best attempt had no slow clock pin but setup at
-0.080 ns with the fill when its repair stopped (run record route-15). So
release 2.2 has no final database, measurements, record or release run,
and `make signoff` on main does not pass: it has no checksums
(`eco/release-2.2.md5`) or record of a release 2.2 run to hold the rebuild
to.

## Targets and results

Figures are from run route-12 at 150 MHz, from sign-off, `make metrics`,
`make fill-timing`, `make timing-classes` and the benches. Where the fill
changes a figure, the second figure is with the fill. Every target is met.

| target | limit | measured |
|---|---|---|
| setup, all modes and corners | >= 0 | +0.270 ns, +0.024 ns with fill (func, slow) |
| hold | >= 0 | +0.049 ns, fast, also with fill |
| crossings and reset pins | 6.0 ns bound | worst +2.037 ns (ring to core), reset pins +1.456 ns (shift) |
| slew, capacitance | Liberty and SDC | no pin over, also with fill |
| clock-pin slew, typical | 140 ps | 108.5 ps, 111.5 ps with fill |
| insertion delay, slow | 2.7 ns | core 2.19, rd 1.39, ring 1.51 ns; 2.30 ns with fill |
| skew outside the schedule, slow | 0.55 ns | 0.469 ns, 0.471 ns with fill |
| SRAM clock offsets | within 150 ps of -0.8 ns | -0.829 to -0.893 ns; 113 ps off with fill |
| hold buffers | under 8% of cell area | 0.30% (139 cells) |
| idle over full-load cell power | 10% | 7.59% (3.20 of 42.15 mW), 7.70% with fill |
| full-load cell power | 44.0 mW | 42.15 mW, 43.01 mW with fill (SRAMs 47.85 mW more) |
| static IR drop per rail | 3% | 0.069% (0.82 mV) |
| density | the kit's rules | all pass but TM2.c, TopMetal2 being the chip's |
| fill band | 0.42 um metal, 3.0 um TopMetal1, 1.1 um Activ | 10.08 um metal, 1.10 um Activ, 1.44 um GatPoly |
| footprint | release 1.3's die, core and pins | unchanged (sign-off `frozen`) |
| DRC and LVS | clean | clean with the fill |
| frame cycles, dump slots | 18, 72 | 18, 72 |
| back-pressure | L = 11 with no hold, L = 10 held | 864.00 cycles per integration |
| line and branch coverage | 90% | 99.6%, 99.2% |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 |
| gate-level extra benches | 16 random starts, both netlists | 131 of 131 runs pass on each |
| scan shift through 12 chains | pass | pass |
| outputs known after reset | pass | pass on RTL and both netlists |
| spare cells | every register within 225 um | 1,280 cells, farthest 196.6 um |
| starting utilization | 53% +- 2 points | 52.83% |
| reset race, three corners | pass | pass at typical, slow and fast |
| rebuild from a clean clone | equal byte for byte | database, netlist and filled GDS equal, `make signoff` exit 0 (run clean-12) |
| hand-off Liberty | no arc more optimistic than sign-off | largest excess 4.8 ps (5 ps tolerance), both modes |

## Open items

Release 2.2 (run records power-3 and route-15):

- No final layout. Route-15's ECO stopped six times. The flow now takes
  out the tree step's setup buffers, resizes a slow net's driver above a
  slow twin, legalizes its twins before the repair and lets the repair
  keep nets with RSZ-0074 out of a round. The attempt with all of these
  had not finished when this was written. Power, timing, views and
  sign-off of release 2.2 are therefore not measured.
- The resizer stops on global routes that its tree builder cannot follow
  (RSZ-0074). The ECO works round it by keeping such nets out of a
  round's repair, which can leave a path on them unrepaired.
- The new placement's `clk_core` tree is about 0.2 ns later than route-12's
  at the tree step, so the views will most likely move beyond the 50 ps of
  `make compare-views` and must then be stated as an interface change.
- The power-up case on the kit's models passes 48 of 48 runs on the
  synthesized netlist of the release 2.2 power changes. The final netlist
  was not run, because its build grew past 25 GB.
- `make lockstep` against release 2.1 passes at 8a8f34d (12 seeds of
  250,000 cycles), so its random ring traffic never met the repaired case.
  The timed power run was read on route-12 only.
- The status bench reads only `FRAMES`, behind a three-byte cut-off read.
  Sign-off's own runs of it cannot hold the acknowledge late, so its late
  case runs only in `make status-fails` and `make gatesim-extra`. With the
  acknowledge one edge late, every read 4 cycles behind a cut-off read
  returns `NOCORE`, which the interface allows.
- `duplicates --change` lists the new miters of `phase_bank`,
  `frame_buffer` and `dump_ctrl` as repeating the release 1.1 miters'
  wiring, and the timed run's port replay as repeating the benches'
  instance of the block (about 30 lines each).

Release 2.1, none of them a limit of the specification:

- TopMetal2 is left to the chip, so the block alone fails TM2.c (0% against
  25%). The chip must place about 697,000 um2 of TopMetal2 over it.
- The fill timing takes the fill as grounded metal. Floating fill, which
  couples neighbours through it, is not modelled.
- The gate-level power-up run (resets low from time zero) passes from
  seed1 only with the cell models that Yosys writes from the Liberty file,
  which clear a register only on an edge of its reset. From other starts
  40 to 49 of 300 fail. The kit's own cell models clear at the level of the
  reset, and `make gatesim-kit` runs the power-up case on them.
- The hand-off Liberty holds for the drivers that the hand-off SDC names,
  and its clock insertion arcs are not compared with sign-off.
- The fill blocks a later metal-only ECO, which must take it out locally.
- `make fill-timing-fails` packs fill round a net named for route-12's
  layout, so a new layout needs its net chosen again.
- Release 2.1 had two release runs: the kit's extra rules found the GatPoly
  fill caps missing after the first (run record release-2.1).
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
| `make metric-power-timed`, `make compare-views` | full load with the typical corner's delays, and the views against release 2.1's |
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
(run record rehearsal-1).
