release-1.1: the release run on route-8
=======================================

Release 1.1 is the design of commit 5ee6918 with the database of run
route-8: release 1.0 with the core's control registers gated and a second
gate level for the phase bank and the frame buffer (run record power-2), on
release 1.0's outline. ``signoff run signoff/karpathos_corr.toml --release``
ran once on it, at commit 5937a86 (documents only since 5ee6918), after the
whole sign-off had passed and been recorded, and gave::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  placement    3 of 3 items passed, 56 s
   PASS  bench        17 of 17 items passed, 72 s
   PASS  antenna      1 of 1 items passed, 77 s
   PASS  crossings    9 of 9 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 81 s
   PASS  grid         7 of 7 items passed, 91 s
   PASS  macros       7 of 7 items passed, 115 s
   PASS  parasitics   3 of 3 items passed, 132 s
   PASS  electrical   19 of 19 items passed, 133 s
   PASS  slack        39 of 39 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  corners      12 of 12 items passed, 138 s
   PASS  gatesim      24 of 24 items passed, 196 s
   PASS  clocks       22 of 22 items passed, 228 s
   PASS  constrained  19 of 19 items passed, 228 s
   PASS  sdc          24 of 24 items passed, 228 s
   PASS  exceptions   3 of 3 items passed, 229 s
   PASS  power        5 of 5 items passed, 273 s
   PASS  routing      6 of 6 items passed, 292 s
   PASS  mutants      2 of 2 items passed, 341 s
   PASS  rtl          6 of 6 items passed, 372 s
   PASS  ir           2 of 2 items passed, 377 s
   PASS  lvs          10 of 10 items passed, 578 s
   PASS  drc          3 of 3 items passed, 599 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS karpathos_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars leave nothing open, and the project has no pending list.
The wake-up bench is an extra bench, which the release bars do not count,
so the mutants and coverage above are those of the released bench alone
(27 of 30 and 20 of 20). The project's own measurements (``make metrics``)
passed on the same database, with idle standard-cell power at 7.43% of full
load (2.898 of 39.000 mW), and ``make reset-race`` passed at all three
corners. The kit's extra DRC rules and the density rules were left out, as
a release of over 10,000 cells does, and were not checked.

``make signoff`` from a clean clone of 5ee6918 rebuilt the same database,
byte for byte, and gave SIGNOFF PASS with every measurement met (run record
clean-5).

Release 1.0 stays at commit 064087d with run route-6 (run record
release-1.0).
