release-2.1: the release run on route-12
=========================================

Release 2.1 is release 2.0 made ready for tape-out: release 2.0's RTL,
floorplan, pins and clock plan at 150 MHz, with the block's own fill, the
ECO's closing rounds on the filled layout, gate-level runs from 16 random
starts, timing readings that agree with sign-off, and flow steps that stop
(run records fill-1, random-starts-1 and timing-readings). Its database is
that of run route-12. ``signoff run signoff/karpathos_corr.toml --record``
passed on it (SIGNOFF PASS, 30 checks) and was committed with the
checksums of the database, netlist and filled GDS as 808d17e. A first
``--release`` at c69cf17 passed with 31 checks, but the kit's extra DRC
rules, run afterwards, found GatPoly fill without its end caps (GFil.j,
run record fill-1). The front-end fill was corrected and the new GDS and
its checksum committed as ebd2385, the release commit; the database, the
netlist and every sign-off figure are unchanged, so the record stands. The
first release run gave::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  bench        17 of 17 items passed, 72 s
   PASS  placement    3 of 3 items passed, 87 s
   PASS  crossings    9 of 9 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  antenna      1 of 1 items passed, 103 s
   PASS  parasitics   3 of 3 items passed, 134 s
   PASS  electrical   19 of 19 items passed, 136 s
   PASS  slack        39 of 39 items passed, 138 s
   PASS  corners      12 of 12 items passed, 144 s
   PASS  grid         7 of 7 items passed, 169 s
   PASS  coverage     3 of 3 items passed, 171 s
   PASS  macros       7 of 7 items passed, 185 s
   PASS  clocks       22 of 22 items passed, 254 s
   PASS  constrained  19 of 19 items passed, 254 s
   PASS  sdc          24 of 24 items passed, 255 s
   PASS  exceptions   3 of 3 items passed, 255 s
   PASS  gatesim      24 of 24 items passed, 278 s
   PASS  frozen       4 of 4 items passed, 281 s
   PASS  power        5 of 5 items passed, 339 s
   PASS  mutants      2 of 2 items passed, 396 s
   PASS  routing      6 of 6 items passed, 406 s
   PASS  rtl          6 of 6 items passed, 559 s
   PASS  ir           2 of 2 items passed, 559 s
   PASS  lvs          10 of 10 items passed, 778 s
   PASS  drc          3 of 3 items passed, 855 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS karpathos_corr: 31 passed; not applicable: rebuilt, levels, faults

The second release run, on the corrected GDS at ebd2385, gave::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  bench        17 of 17 items passed, 53 s
   PASS  placement    3 of 3 items passed, 57 s
   PASS  crossings    9 of 9 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  antenna      1 of 1 items passed, 94 s
   PASS  parasitics   3 of 3 items passed, 119 s
   PASS  electrical   19 of 19 items passed, 121 s
   PASS  slack        39 of 39 items passed, 125 s
   PASS  corners      12 of 12 items passed, 130 s
   PASS  grid         7 of 7 items passed, 141 s
   PASS  macros       7 of 7 items passed, 163 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  constrained  19 of 19 items passed, 192 s
   PASS  clocks       22 of 22 items passed, 192 s
   PASS  sdc          24 of 24 items passed, 194 s
   PASS  exceptions   3 of 3 items passed, 196 s
   PASS  gatesim      24 of 24 items passed, 226 s
   PASS  frozen       4 of 4 items passed, 229 s
   PASS  power        5 of 5 items passed, 280 s
   PASS  mutants      2 of 2 items passed, 305 s
   PASS  routing      6 of 6 items passed, 393 s
   PASS  ir           2 of 2 items passed, 421 s
   PASS  rtl          6 of 6 items passed, 449 s
   PASS  lvs          10 of 10 items passed, 615 s
   PASS  drc          3 of 3 items passed, 640 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS karpathos_corr: 31 passed; not applicable: rebuilt, levels, faults

Measurements
------------

==========================================  ===========================  ==============================
measurement                                 limit                        route-12
==========================================  ===========================  ==============================
``make metrics``                            each its own                 met: utilization 52.83%,
                                                                         insertion 2.191/1.386/1.509 ns,
                                                                         skew 0.469 ns, offsets -0.829
                                                                         to -0.893 ns, hold buffers
                                                                         0.30%, 12 chains, reset check,
                                                                         idle 7.59%, spare reach
                                                                         196.6 um
``make fill-timing``                        every target with the fill   met: setup +0.024 ns (func,
                                                                         slow), hold +0.049 ns,
                                                                         clock-pin slew 111.5 ps,
                                                                         insertion 2.297 ns, skew
                                                                         0.471 ns, idle 7.70%, full
                                                                         load 43.01 mW
density (``--only drc``)                    the kit's rules              only TM2.c, the chip's
``make check-fill``                         band, no TopMetal2           pass, and rejects a planted
                                                                         shape
``make check-liberty``                      5 ps                         pass in both modes, largest
                                                                         4.8 ps
``make check-views``                        pass                         pass
``make timing-classes``                     6.0 ns bounds, and sign-off  worst class (lane products)
                                            within 10 ps                 +0.270 ns as sign-off's
                                                                         +0.270 ns, worst crossing
                                                                         +2.037 ns, reset pins
                                                                         +1.456 ns (shift)
``make gatesim-extra``                      16 starts, both netlists     131 of 131 runs each
``make reset-race``                         three corners                pass
``make check-spares-stops``,                stop on a bad input          both stop
``make check-eco-stops``
``make check-footprint-fails``,             fail on a bad input          each fails
``make fill-timing-fails``,
``make check-liberty-fails``
==========================================  ===========================  ==============================

The kit's extra DRC rules (``signoff/karpathos_corr_extra_drc.toml``
pointed at a copy of route-12's results, ``--only drc``) ran first on the GDS
of 808d17e and failed GFil.j with 7,866 markers (run record fill-1), and
then on the corrected GDS of ebd2385, where they passed::

   PASS  drc          3 of 3 items passed, 5378 s
   SIGNOFF PARTIAL karpathos_corr_extra_drc (not signed off): 1 passed; ...

Clean rebuild
-------------

Run clean-12 is ``make signoff`` from a clean clone of ebd2385 with an
empty ``HOME``. It exited 0 after 118 minutes, beside other runs on the
machine. It rebuilt release 1.2 from
5e05517 (68 min, equal to ``eco/release-1.2.md5``) and release 1.3 from
3c0fad3 (7 min, equal to ``eco/release-1.3.md5``), and release 2.1 from the
RTL through the flow, the ECO with its fill rounds and the front-end fill.
``make check-rebuild`` found ``6_final.odb``, ``6_final.gds`` and
``6_final.v`` equal to the checksums of route-12::

   6_final.odb: OK
   6_final.gds: OK
   6_final.v: OK

Its sign-off run with the committed record gave ``SIGNOFF PASS
karpathos_corr: 30 passed; not applicable: lock, rebuilt, levels, faults``
(the clone has no locked reference beside it, so ``lock`` had nothing to
compare; the project's own runs above pass it), with ``record`` 20 of 20.
``make check-fill``, ``make check-liberty``, ``make metrics`` and ``make
gatesim-extra`` (131 runs on each netlist) passed, and ``make
fill-timing`` passed with route-12's figures (setup +0.024 ns with the fill,
clock-pin slew 111.5 ps, full load 43.007 mW, idle 7.70%).


CI (``.ci/run`` on a clean clone of 808d17e with an empty ``HOME``)
passed in 12 min 47 s, with the spare step's stop among its steps.
