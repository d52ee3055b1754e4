release-2.0: the release run on route-11
=========================================

Release 2.0 is the 150 MHz speed grade of Karpathos-CORR: release 1.3's
function in a new layout, built from the RTL with ``clk_core`` at
6.6667 ns (run records trial-2.0 and closure-2.0). Its database is that of
run route-11, made by the flow and the ECO of commit ef3ddf9.
``signoff run signoff/karpathos_corr.toml --record`` passed on it and was
committed as 1d33184, and ``signoff run signoff/karpathos_corr.toml
--release`` then ran once, at 1d33184, and gave::

   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    6 of 6 items passed, 15 s
   PASS  placement    3 of 3 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 63 s
   PASS  crossings    9 of 9 items passed, 64 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  frozen       4 of 4 items passed, 122 s
   PASS  bench        17 of 17 items passed, 135 s
   PASS  parasitics   3 of 3 items passed, 146 s
   PASS  electrical   19 of 19 items passed, 146 s
   PASS  slack        39 of 39 items passed, 147 s
   PASS  corners      12 of 12 items passed, 148 s
   PASS  exceptions   3 of 3 items passed, 229 s
   PASS  constrained  19 of 19 items passed, 229 s
   PASS  clocks       22 of 22 items passed, 229 s
   PASS  sdc          24 of 24 items passed, 229 s
   PASS  coverage     3 of 3 items passed, 231 s
   PASS  routing      6 of 6 items passed, 258 s
   PASS  macros       7 of 7 items passed, 258 s
   PASS  power        5 of 5 items passed, 281 s
   PASS  lvs          10 of 10 items passed, 568 s
   PASS  drc          3 of 3 items passed, 603 s
   PASS  gatesim      24 of 24 items passed, 616 s
   PASS  ir           2 of 2 items passed, 633 s
   PASS  rtl          6 of 6 items passed, 671 s
   PASS  mutants      2 of 2 items passed, 707 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS karpathos_corr: 31 passed; not applicable: rebuilt, levels, faults

``frozen`` holds ``ports``, ``pins``, ``pin_order`` and ``outline`` to
release 1.3's database, rebuilt from commit 3c0fad3 on release 1.2 rebuilt
from 5e05517, and equal to run padded-words-1's checksums
(``eco/release-1.3.md5``). ``make check-footprint-fails`` moves the pin of
``m_axis_tlast`` one track on a copy of route-11 and sees the same check
fail::

   fail pins: 1 changes: m_axis_tlast (was Metal3 2100.64 585.38 2101.44 585.58, is Metal3 2100.64 585.8 2101.44 586.0)

Measurements
------------

=====================================  =========================  ===============================
figure                                 limit                      route-11
=====================================  =========================  ===============================
setup, ``func``, slow                  >= 0                       +0.323 ns
setup, ``shift``, slow                 >= 0                       +1.456 ns
hold, fast                             >= 0                       +0.049 ns
clock-pin slew, typical                140 ps                     125.7 ps
insertion, slow                        2.7 ns                     2.095, 1.386, 1.509 ns
skew outside the schedule, slow        0.55 ns                    0.381 ns
SRAM offsets against -0.8 ns           150 ps                     -0.805 to -0.876 ns
hold buffers                           8% of cell area            0.30% (139)
idle over full load, cells             10%                        7.54% (3.18 of 42.12 mW)
full load at 150 MHz, cells            44.0 mW                    42.12 mW
static IR drop                         3%                         0.069%
starting utilization                   53% +- 2 points            52.8%
spare reach, each kind and clock       225 um                     196.6 um (clk_core, buf2)
scan chains                            12                         12, pass
=====================================  =========================  ===============================

The skew, insertion, offsets, hold buffers, power, utilization, spares,
scan and reset figures are those of ``make metrics`` on route-11, which
passed every step.

Crossings and reset pins
------------------------

``make timing-classes`` times every crossing and reset-pin path against its
6.0 ns bound in both modes at each corner, on route-11 with sign-off's
corner scaling. Slack is the bound less the path's delay:

==================  ==========  ==========  ==========  ================================
path, ``func``      slow        typical     fast        worst at slow
==================  ==========  ==========  ==========  ================================
core to readout     +3.815 ns   +4.723 ns   +5.217 ns   FIFO word into ``read_data``
readout to core     +4.899 ns   +5.339 ns   +5.571 ns   ``padded_gray`` synchronizer
ring to core        +2.037 ns   +3.624 ns   +4.510 ns   ``restart`` into a frame counter
core to ring        +4.323 ns   +5.030 ns   +5.429 ns   status snapshot
reset pins          +4.076 ns   +4.891 ns   +5.343 ns   ``rst_core_n`` into a sampler
==================  ==========  ==========  ==========  ================================

In ``shift`` the crossings read the same, and the reset pins bind at the
ring's shadow clear: ``rst_ring_n`` to a shadow register's gate enable
with +1.456, +3.312 and +4.346 ns at slow, typical and fast, which is
sign-off's worst ``shift`` setup slack.

Three clock-gate enables are reached from an input port in ``func``, the
worst ``s_axis_tvalid`` into ``u_core.u_front_gate`` with +0.896, +1.974 and
+2.557 ns at slow, typical and fast (finding S4). In ``shift`` 68 are
reached, all through the reset bypass, the worst as above.

Gate-level and timed runs at 6.6667 ns
--------------------------------------

``make gatesim-extra`` ran the three extra benches (wake-up, saturation,
back-pressure) on route-11's synthesized and final netlists from all ones
and three random start states, 32 runs a netlist, each at 6.6667 ns::

   GATESIM PASS: karpathos_wake_tb, karpathos_saturate_tb, karpathos_backpressure_tb, 32 runs on 6_final.v at clk_core 6.6667 ns (181 s)

``make reset-race`` swept the reset edges on route-11's final netlist with
SDF at the slow, typical and fast corners, with ``clk_core`` at 6.6667 ns
and the ``rst_ring_n`` sweep in steps of 0.833 ns::

   reset race at clk_core 6.6667 ns: typ PASS slow PASS fast PASS

At each corner 560 delay paths of spare gates whose inputs share one tie
net are not annotated (Icarus finds no path from the second input), as on
release 1.3 with fewer spares. ``make metric-reset`` passed on the RTL and
both netlists at 6.6667 ns.

Rebuild
-------

Run clean-10 was ``make signoff`` from a clean clone of ef3ddf9 with an
empty home folder. It rebuilt release 1.2 from 5e05517 (83 minutes, equal to
route-9's checksums) and release 1.3 from 3c0fad3 on it (7 minutes, equal to
padded-words-1's), beside release 2.0 from the RTL, and took 128 minutes in
all. Its ``6_final.odb`` and ``6_final.v`` equal route-11's byte for byte;
its GDS has the same length and differs in the date stamps of its records.
Its sign-off gave 29 passed checks and one failure, ``record``, because the
clone's ``runs/signoff.csv`` still held route-10's figures (route-11's
record was committed after ef3ddf9)::

   FAIL  record       18 of 20 items passed, 0 s
        fail setup_slack_ns: 0.32262, recorded as 0.1682 (within 0.133)
   SIGNOFF FAIL karpathos_corr (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

So ``make signoff`` ended with exit 2. Every measurement of ``make metrics``
was met, and ``make gatesim-extra`` passed on both netlists.

Extra DRC rules
---------------

``signoff run signoff/karpathos_corr_extra_drc.toml --only drc`` ran once on
route-11, with four cores beside other runs, and found no marker in the
main or the extra rules in 89 minutes (5,362 s)::

   PASS  drc          3 of 3 items passed, 5362 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Not checked
-----------

- The density rules were not run on route-11 (no fill, as on release 1.3).
- The first ``make metric-power`` on route-11 read the power report at
  three significant digits (42.100 mW). The script now asks for five, and
  a second run gave the figures above (42.123 mW, 7.54%).
