clean-5: make signoff from a clean clone of release 1.1
=======================================================

We cloned the repository at commit 5ee6918, the commit of release 1.1, into
a new folder with an empty ``build/`` and ran ``make signoff`` on 8
threads: synthesis to GDS, the ECO, the views, the whole sign-off and
``make metrics``. It took 97.6 minutes while other runs shared the machine
for part of it, and exited with status 0::

   SIGNOFF PASS karpathos_corr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   idle over full load, standard cells: 7.43%, limit 15%
   Measurements met: metric-utilization metric-clocks metric-hold metric-scan metric-reset metric-power

The record check passed against the figures that route-8 recorded. The
lock check had nothing to compare in the clone and is N/A there; it passed
in the release run. ``4_cts.odb``, ``5_2_route.odb``, ``6_final.odb``,
``6_final.v`` and ``6_final.def`` are byte-identical to route-8's, so the
committed files build the released database. The synthesized netlist
differs only in the source paths of its attributes, and the GDS in its
header date.

Clean-3 (at 915f56c) and clean-4 (at 6a79585) were stopped before their
sign-off, the first because its record of release 1.0's figures would have
failed, the second because it built route-7's smaller core.
