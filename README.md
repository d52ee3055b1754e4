# Karpathos-CORR

Karpathos-CORR is a four-beam, eight-station fringe-stopping
cross-correlator slice in IHP SG13G2. It stops the fringe of each
station-beam, accumulates the 36 baselines of each beam in eight complex
multiply-accumulate lanes and eight 256x32 two-port SRAMs, and drains
finished integrations to a 100 MHz AXI4-Stream. It is one flat block of
about 31,000 cells with three asynchronous clocks.

![placed cells of run route-11, coloured by unit](runs/units.png)

## Status

Release 2.0 is signed off at 150 MHz (`clk_core` at 6.6667 ns): commit
1d33184, run route-11, SIGNOFF PASS with 31 checks in its release run (run
record release-2.0). It has release 1.3's function, die and pins in a new
layout. Every project measurement (`make metrics`) passes. What changes for
the chip at 150 MHz is given in *Karpathos-CORR integration notes*, section
"Release 2.0 at 150 MHz". Earlier releases and their figures are in
*Karpathos-CORR release notes*.

## Targets and results

Figures are from run route-11 at 150 MHz, from its sign-off runs, `make
metrics`, `make timing-classes` and the benches. Every target is met.

| target | limit | measured |
|---|---|---|
| setup, all modes and corners | >= 0 | +0.323 ns (func), +1.456 ns (shift), slow |
| hold | >= 0 | +0.049 ns, fast |
| crossings and reset pins | 6.0 ns bound | worst +2.037 ns (ring to core), reset pins +4.076 ns |
| slew, capacitance, fanout | Liberty and SDC | no pin over |
| clock-pin slew, typical | 140 ps | 125.7 ps |
| insertion delay, slow | 2.7 ns | core 2.10, rd 1.39, ring 1.51 ns |
| skew outside the schedule, slow | 0.55 ns | 0.381 ns |
| SRAM clock offsets | within 150 ps of -0.8 ns | -0.805 to -0.876 ns |
| hold buffers | under 8% of cell area | 0.30% (139 cells) |
| idle over full-load cell power | 10% | 7.54% (3.18 of 42.12 mW) |
| full-load cell power | 44.0 mW (40.30 mW x 150/137.5) | 42.12 mW (SRAMs 47.85 mW more) |
| static IR drop per rail | 3% | 0.069% (0.83 mV) |
| starting utilization | 53% +- 2 points | 52.83% |
| footprint | release 1.3's die, core and pins | unchanged (sign-off `frozen`) |
| DRC and LVS | clean | clean, and no marker in the kit's extra rules |
| frame cycles, dump slots | 18, 72 | 18, 72 |
| back-pressure | L = 11 with no hold, L = 10 held | 864.00 cycles per integration, waits 4 and 82 cycles |
| line and branch coverage | 90% | 99.6%, 99.2% |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 |
| scan shift through 12 chains | pass | pass |
| outputs known after reset, reset race | pass | pass on RTL and both netlists, race at three corners |
| cells | about 31,000 | 31,097 logic cells |
| spare cells | every register within 225 um | 1,280 cells, farthest 196.6 um |
| frame latency | 16 + N cycles | assertion holds in every run |
| rebuild from a clean clone | equal byte for byte | `6_final.odb`, `6_final.v` equal, GDS in date stamps only (run clean-10) |

## Open items

None of these is a limit of the specification.

- The kit's density rules fail on the block alone, which has no fill
  (69 minimum-density markers on release 1.3, not run on release 2.0).
  Fill must be added at the chip or in the block before tape-out.
- The worst input path, from `s_axis_tuser[1]`, reads +0.323 ns in
  sign-off, +0.313 ns in the views and +0.375 ns in `make timing-classes`.
  The difference was not traced.
- The ECO's twin step reads clock-pin slew before its own edits, so a pin
  that its repair slows is not caught (125.7 ps here, 107.5 ps on route-10).
- The spare step prints, and does not stop, when it misses 190 um. Only
  `make metric-spares` judges the reach.
- The trial's global route read -0.128 ns in our routes and -0.36 ns in the
  flow's, and which is nearer extraction is not known.
- Gate-level runs of the extra benches pass from all ones and three random
  starts, and some runs from other random starts fail. A second reset pulse
  made them pass, which fits the kit's register models on closed clock
  gates without proving it. One back-pressure run with wrong dump data was
  not traced.
- The back-pressure bench cannot tell a hold of one or two cycles on a dump
  slot at L = 11 from none (by reasoning, not tested).
- Frames with a dump in their own window have no latency bound
  (*Karpathos-CORR interface*, section "Latency"), and random traffic
  rarely queues them, so `make latency-plant` drives that case.
- The unit proofs do not cover their composition in `corr_core` or the
  crossing of `PADDED_WORDS`. The locked bench still models `PADDED_WORDS`
  as wrapping, and the saturation bench cuts every dump with the readout
  stalled and reads the count only while it is still.
- The three extra benches repeat about 85 lines of set-up, because the
  locked bench package cannot take them.
- The limits give 62,000 cells against the estimated 31,000, so the size
  check allows twice the design.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls |
| `make signoff` | release 2.0 from the RTL with release 1.3 beside it, the whole sign-off, `make metrics` and the extra benches |
| `make place`, `cts`, `route`, `final`, `eco` | the flow to each stage, and the ECO on the routed database |
| `make base`, `make release-1.3` | releases 1.2 and 1.3 rebuilt from the git history and held to their checksums |
| `make metrics`, `make spare-list` | the project's own measurements on the final layout, and the hand-off spare list |
| `make timing-classes` | setup paths by class, crossing and reset-pin bounds and gate enables, both modes, every corner |
| `make views`, `make check-views` | the hand-off views, and the macro model timed against the block |
| `make gatesim-extra` | the extra benches on the synthesized and final netlists |
| `make reset-race` | the final netlist with SDF at three corners, reset edges swept |
| `make lockstep`, `make equiv-units` | release 1.3 beside the RTL on random traffic, and the unit proofs |
| `make latency-plant` | a queued frame, and the latency assertion failing on a planted delay |
| `make check-footprint-fails`, `check-spares-fails`, `check-spares-used-fails`, `gatesim-extra-fails`, `backpressure-fails` | each check failing on a planted bad input |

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
runs them on the netlists. It leaves the kit's extra DRC rules out of a
release of over 10,000 cells, so they run in a configuration of their own
(`signoff run signoff/karpathos_corr_extra_drc.toml --only drc`, about two
hours). Density is not run, and the SRAMs are black boxes in DRC and LVS.
Sign-off has no pending item.
