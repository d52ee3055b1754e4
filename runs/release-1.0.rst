release-1.0: the release run on route-6
=======================================

Release 1.0 is the design of commit 064087d with the database of run
route-6. ``signoff run signoff/karpathos_corr.toml --release`` ran once on
it, after the whole sign-off had passed, and gave::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  bench        17 of 17 items passed, 56 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  crossings    9 of 9 items passed, 82 s
   PASS  antenna      1 of 1 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  parasitics   3 of 3 items passed, 130 s
   PASS  macros       7 of 7 items passed, 130 s
   PASS  electrical   19 of 19 items passed, 131 s
   PASS  slack        39 of 39 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  corners      12 of 12 items passed, 139 s
   PASS  gatesim      24 of 24 items passed, 244 s
   PASS  constrained  19 of 19 items passed, 251 s
   PASS  clocks       22 of 22 items passed, 251 s
   PASS  exceptions   3 of 3 items passed, 252 s
   PASS  sdc          24 of 24 items passed, 252 s
   PASS  power        5 of 5 items passed, 306 s
   PASS  routing      6 of 6 items passed, 312 s
   PASS  mutants      2 of 2 items passed, 354 s
   PASS  rtl          6 of 6 items passed, 370 s
   PASS  ir           2 of 2 items passed, 400 s
   PASS  lvs          10 of 10 items passed, 597 s
   PASS  drc          3 of 3 items passed, 628 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS karpathos_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars leave nothing open, and the project has no pending list.
The project's own measurements (``make metrics``) passed on the same
database. The kit's extra DRC rules and the density rules were left out, as
a release of over 10,000 cells does, and were not checked.
