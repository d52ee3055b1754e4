clean-1: the whole sign-off from a clean checkout
=================================================

Route-6 was assembled in parts: global routing onward was run on the
placement and clock tree of route-5. Clean-1 checks that the committed
files rebuild it. A fresh clone of commit fe3b329, with an empty ``build/``,
ran ``make signoff`` once: synthesis to GDS, the ECO, the hand-off views,
the whole sign-off and the project's measurements, all on 8 threads.

The run took 87 minutes and ended with exit status 0::

   SIGNOFF PASS karpathos_corr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   Measurements met: metric-utilization metric-clocks metric-hold metric-scan metric-reset metric-power

The routed database, the ECO'd database and the final netlist and DEF are
the same, byte for byte, as those of route-6 (``5_2_route.odb``,
``6_final.odb``, ``6_final.v`` and ``6_final.def``). The GDS differs only in
its header date. Every sign-off and project figure therefore equals
route-6's.

======================  =========
step                    minutes
======================  =========
synthesis, floorplan    1
placement               5
clock tree              4
global routing          5
detailed routing        24
first finish            3
ECO (two rounds)        17
finish, fill, GDS       3
views                   3
sign-off                7
measurements            16
======================  =========

The flow's own ``finish`` also ran once before the ECO, as ``make signoff``
asks for ``make final`` first (the row "first finish"), and its fill and
GDS were then replaced. The measurements are mostly the two gate-level
power runs.

Clean-2
-------

After the bench gained the carry and held-restart tests, a second clone,
of commit f905edf, ran ``make signoff`` the same way. The flow's inputs
were unchanged, and the four files above were again the same as route-6's.
Sign-off gave SIGNOFF PASS (29 checks), with the mutants check at 27 of
30 (all modules) and 20 of 20 (control) against 26 of 30 in clean-1, and
the bench's 12 runs in 31.3 s of simulation. Every project measurement
was met, and the run ended with exit status 0 after 103 minutes (a CI run
shared the machine for part of it).
