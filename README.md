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

![layout](runs/final.png)

**Not signed off.** The whole sign-off (`signoff run`) on the routed
database of run route-3b gives SIGNOFF OPEN: 26 checks pass, among them
DRC, LVS, routing, antennas, IR drop, equivalence, gate-level simulation,
crossings, coverage and mutants, and setup slack, electrical limits and
clock-pin slew miss. Every miss stands in `signoff/pending` with its
figure. The timing ECO (`make eco`, run route-3 in `runs/`) brought setup
to -0.209 ns on 4 endpoints, the clock skew and SRAM offsets within their
limits and the fanout miss to none, but left 9,742 minimum-area markers
from a late extraction. The script no longer extracts there, and that
version has not been run yet, so route-3b is the hand-off database. The
block is flat, so there is no hierarchy to time flat. The RTL is frozen
at commit c42bead; later RTL changes need a reason from a report, a review
or a failing test.

## Targets and results

Figures are from run route-3b, made with the flow of this commit, unless named
otherwise: sign-off figures from `signoff run signoff/karpathos_corr.toml`,
project figures from `make metrics`.

| target | limit | measured | source | met |
|---|---|---|---|---|
| clk_core setup, slow corner, func | WNS >= 0 | -0.220 ns (14 endpoints) | sign-off slack | no |
| hold, all corners and modes | >= 0 | +0.036 ns (fast) | sign-off slack | yes |
| shift mode setup | >= 0 | met | sign-off slack | yes |
| slew, capacitance, fanout | Liberty and SDC | 79, 26 and 1 pins over | sign-off electrical | no |
| clock-pin slew at typical | 150 ps | 285 ps (21 pins) | sign-off clocks | no |
| port registers near the mean arrival | sign-off window | met | sign-off clocks | yes |
| insertion delay per clock, slow | 2.7 ns | core 2.19, rd 1.23, ring 1.30 ns | `make metric-clocks` | yes |
| skew outside the schedule | 0.6 ns | 0.633 ns (clk_core) | `make metric-clocks` | no |
| scheduled SRAM offsets | within 150 ps of -0.8 ns, none over 1.5 ns | -0.82 to -0.96 ns, banks 4 and 6 162 ps off | `make metric-clocks` | no |
| hold buffers | under 8% of cell area | 0.19% (89 cells) | `make metric-hold` | yes |
| idle over full-load cell power | 15% | 18.89% | `make metric-power` | no |
| starting utilization | 53% | 52.98% | `make metric-utilization` | yes |
| outline | 1.6:1, wide east-west | 2,080.3 x 1,300.3 um core | sign-off placement | yes |
| static IR drop per rail | 3% | 0.10% | sign-off ir | yes |
| signal layers | Metal1 to Metal5 | met | sign-off routing | yes |
| DRC (kit deck, main rules) and LVS | clean | 0 markers, clean | sign-off drc, lvs | yes |
| frame cycles | 18 | 18.0 | bench workload | yes |
| dump slots | 72 | 72 | bench workload | yes |
| line and branch coverage | 90% | 99.6%, 99.1% | sign-off coverage | yes |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | sign-off mutants | yes |
| scan shift through all 12 chains | pass | pass (8 x 558, 488, 489, 489, 89 flops) | `make metric-scan` | yes |
| control outputs known after reset | pass | pass (RTL, synthesized and final netlists) | `make metric-reset` | yes |
| cells | about 31,000 | 31,218 at synthesis, 44,714 placed with tree, repair and fill | first synthesis, sign-off | yes |
| standard-cell power, workload | | 46.7 mW total (typical) | sign-off power | |

Sign-off leaves the kit's extra DRC rules out, as a release of over
10,000 cells does: with them in, two parts of the deck outran the
time-out on this core. Density rules were not checked.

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
a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage, the flow through detailed placement, the placed-design and floorplan checks, `signoff --early` |
| `make place`, `make cts`, `make route`, `make final` | the flow up to each stage |
| `make eco` | the timing ECO on the routed database, a stage of its own |
| `make signoff` | the whole flow to GDS with the ECO, the hand-off views (`make views`), the whole sign-off and the project's own measurements |
| `make metrics` | the project's own measurements on the final layout |

`.ci/run` calls `make ci`.
