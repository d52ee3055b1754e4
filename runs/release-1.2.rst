release-1.2: the release run on route-9
=======================================

Release 1.2 is the design of commit 5e05517 with the database of run
route-9: release 1.1 with 944 spare cells in 59 clusters (run record
spares-1), the clock tree balanced by gate and by leaf and the reset
bypass of shift mode timed in the flow (run record margins-1), on release
1.0's outline, with no change of function. Route-9 was built by ``make
signoff`` from a clean clone of commit 8f4d5c0. The commits after it up to
5e05517 change no input of the flow (the spare-cell list, pictures and the
recorded figures). ``signoff run signoff/karpathos_corr.toml --record``
passed with 29 checks, and ``signoff run signoff/karpathos_corr.toml
--release`` then ran once, at commit 5e05517, and gave::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 21 s
   PASS  bench        17 of 17 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 62 s
   PASS  antenna      1 of 1 items passed, 64 s
   PASS  placement    3 of 3 items passed, 68 s
   PASS  crossings    9 of 9 items passed, 73 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  parasitics   3 of 3 items passed, 98 s
   PASS  electrical   19 of 19 items passed, 99 s
   PASS  slack        39 of 39 items passed, 102 s
   PASS  corners      12 of 12 items passed, 103 s
   PASS  macros       7 of 7 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 118 s
   PASS  constrained  19 of 19 items passed, 208 s
   PASS  clocks       22 of 22 items passed, 208 s
   PASS  exceptions   3 of 3 items passed, 208 s
   PASS  sdc          24 of 24 items passed, 208 s
   PASS  gatesim      24 of 24 items passed, 318 s
   PASS  power        5 of 5 items passed, 368 s
   PASS  routing      6 of 6 items passed, 418 s
   PASS  mutants      2 of 2 items passed, 456 s
   PASS  rtl          6 of 6 items passed, 472 s
   PASS  ir           2 of 2 items passed, 506 s
   PASS  lvs          10 of 10 items passed, 685 s
   PASS  drc          3 of 3 items passed, 723 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS karpathos_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars leave nothing open, and the project has no pending list.
The mutants and coverage above are those of the released bench alone (27
of 30 and 20 of 20, lines 99.6% and branches 99.2%). The project's own
measurements (``make metrics``) passed on the same database:

=====================================  ==========================  ======================
measurement                            limit                       route-9
=====================================  ==========================  ======================
skew outside the schedule, slow        0.6 ns, 0.55 at hand-off    0.397 ns
insertion delay, slow                  2.7 ns                      core 2.148, rd 1.355,
                                                                   ring 1.458 ns
SRAM offsets                           -0.8 ns within 150 ps       -0.775 to -0.841 ns
hold buffers                           under 8%                    0.35% (162 cells)
idle over full-load cell power         10% from release 1.1        7.14% (2.808 of
                                                                   39.300 mW)
spare reach                            230 um                      228.7 um
scan shift                             12 chains                   pass
control outputs known after reset      pass                        pass
=====================================  ==========================  ======================

Setup in shift mode is +1.773 ns and in functional mode +0.236 ns at the
slow corner, hold +0.054 ns at the fast corner. ``make reset-race`` passed
at all three corners, ``make check-views`` passed at the slow and fast
corners and rejected the Liberty without a pin, and ``make lockstep``
against release 1.1 passed on 12 seeds, seed 7 among them. The kit's
extra DRC rules ran on route-9 in a configuration of their own, below.
The density rules were not checked.

Clean rebuild
-------------

After the record, ``make signoff`` ran from a clean clone of 07c2a4b (run
clean-7, documents only since 5e05517). It took 97 minutes on 8 threads
and ended with ``SIGNOFF PASS karpathos_corr: 29 passed`` (the record among
them) and ``Measurements met``. Its ``6_final.odb``, ``6_final.v``,
``5_2_route.odb`` and ``4_cts.odb`` are byte for byte those of route-9.
The GDS has the same length and differs in 1,386 bytes, which we take to
be the date stamps of its records (not checked further).

Extra DRC rules
---------------

The release run leaves the kit's extra rules out over 10,000 cells. They
ran once on route-9's GDS with ``decks.extra_rules = true`` and patience 8
(with patience 2 two parts of the deck had outrun their time-out on this
core)::

   signoff run signoff/karpathos_corr_extra_drc.toml --only drc --out build/signoff/extra_drc
   PASS  drc          3 of 3 items passed, 6618 s
   SIGNOFF PARTIAL karpathos_corr_extra_drc (not signed off): 1 passed; not run: ...

No marker in the main or the extra rules. The whole command took 110
minutes on a machine shared with other runs (load 11 to 17 on 15 cores).
The two slow parts of the extra rules took 78 and 108 minutes here, and
73 and 102 minutes on route-8, where the same configuration also found no
marker. Density was not checked.

Release 1.1 stays at commit 5ee6918 with run route-8 (run record
release-1.1), and release 1.0 at commit 064087d with run route-6 (run
record release-1.0).
