release-1.3: the release run on padded-words-1
===============================================

Release 1.3 is the design of commit 3c0fad3 with the database of run
padded-words-1: release 1.2's database (run route-9, rebuilt from commit
5e05517 and held to its checksums) with ``PADDED_WORDS`` made to saturate at
65535 by one spare mux2 and new wiring in the metal and via layers alone
(run record padded-words-1). The RTL differs from release 1.2 in
``stream_out`` alone. ``make signoff`` built the database at commit
5949962, and ``signoff run signoff/karpathos_corr.toml --record`` passed
there with 30 checks. The commits after it up to 3c0fad3 change documents,
the picture, the spare list and the extra-rules configuration only. ``signoff run
signoff/karpathos_corr.toml --release`` then ran once, at commit 3c0fad3,
and gave::

   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  antenna      1 of 1 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  placement    3 of 3 items passed, 96 s
   PASS  crossings    9 of 9 items passed, 98 s
   PASS  bench        17 of 17 items passed, 98 s
   PASS  grid         7 of 7 items passed, 129 s
   PASS  parasitics   3 of 3 items passed, 152 s
   PASS  electrical   19 of 19 items passed, 153 s
   PASS  slack        39 of 39 items passed, 158 s
   PASS  macros       7 of 7 items passed, 158 s
   PASS  corners      12 of 12 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  clocks       22 of 22 items passed, 252 s
   PASS  constrained  19 of 19 items passed, 252 s
   PASS  exceptions   3 of 3 items passed, 254 s
   PASS  sdc          24 of 24 items passed, 254 s
   PASS  frozen       7 of 7 items passed, 256 s
   PASS  gatesim      24 of 24 items passed, 271 s
   PASS  power        5 of 5 items passed, 342 s
   PASS  routing      6 of 6 items passed, 364 s
   PASS  mutants      2 of 2 items passed, 406 s
   PASS  rtl          6 of 6 items passed, 437 s
   PASS  ir           2 of 2 items passed, 464 s
   PASS  lvs          10 of 10 items passed, 629 s
   PASS  drc          3 of 3 items passed, 670 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS karpathos_corr: 31 passed; not applicable: rebuilt, levels, faults

``frozen`` compares the database with release 1.2's rebuilt one and keeps
``base_layers``, ``placement``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree``: 0 cells added, removed, resized or moved,
and 4 nets rerouted. ``equiv`` compares the final netlist with the flow's
synthesis of release 1.3's RTL, and ``rtl`` with the RTL itself. Both pass,
so the one-gate change is equal to the new RTL register by register. The
mutants and coverage above are those of the released bench alone (27 of 30
and 20 of 20, lines 99.6% and branches 99.2%), as the release bars count
them. Sign-off runs the extra benches (the saturation and wake-up benches)
only on the RTL, under ``coverage`` and ``mutants``. Its ``bench`` and
``gatesim`` run the released bench alone, so the saturation bench was run on
both netlists by ``make gatesim-extra`` (below). The release bars leave nothing open, and the
project has no pending list.

The project's own measurements passed on the same database:

=====================================  ==========================  ======================
measurement                            limit                       padded-words-1
=====================================  ==========================  ======================
skew outside the schedule, slow        0.6 ns, 0.55 at hand-off    0.397 ns
insertion delay, slow                  2.7 ns                      core 2.148, rd 1.355,
                                                                   ring 1.458 ns
SRAM clock offsets, slow               within 150 ps of -0.8 ns    -0.775 to -0.841 ns
hold buffers                           under 8% of cell area       0.35% (162 cells)
idle over full-load cell power         15%, full load 40.30 mW     7.14% (2.808 of
                                                                   39.300 mW)
starting utilization                   53% +- 2 points             52.80%
scan shift                             12 chains                   pass
control outputs known after reset      RTL and both netlists       pass
spare reach over the free spares       230 um                      228.7 um, no kind
                                                                   used up
=====================================  ==========================  ======================

Around them:

- ``make reset-race`` passed at the slow, typical and fast corners
  (``s_axis_tready`` 3.070, 1.820 and 1.120 ns after its edge, as on
  route-9), with 412 unannotated spare-gate paths at each corner, one fewer
  than route-9 since the used spare's inputs are now on signal nets.
- ``make check-views`` passed at slow and fast with the same figures as
  route-9, and rejected the Liberty without ``m_axis_tlast``.
- ``make masks`` passed: Metal1 to Metal4 and Via1 to Via3 differ, no base
  layer. ``make check-masks-fails``, ``make check-instances-fails`` and
  ``make check-spares-used-fails`` each saw their check fail on its planted
  input.
- ``make equiv-units`` proved 15 of 15 and found 15 of 15 planted faults,
  and ``make lockstep`` against release 1.2 passed on 12 seeds (run record
  equiv-2).

The saturation bench on the netlists
------------------------------------

Sign-off's ``gatesim`` runs the released bench alone, so after the release
run we ran the saturation bench on both netlists of padded-words-1 with
``scripts/gatesim_extra`` (cells from Liberty, no delays, from all ones and
three random starts). From random starts it first failed at 11.4 ns with
``m_axis: tvalid high while its domain is in reset``: a register whose
reset net starts low sees no falling edge in the cell model, keeps its
random value until its first clock edge, and the protocol checker sampled
that edge. The bench now starts its checkers two edges into the reset
(commit 0ce3e26, which also adds ``make gatesim-extra`` to ``make
signoff``). The design did not change. Then:

================================  ==========================================
netlist                           result
================================  ==========================================
padded-words-1, ``1_2_yosys.v``   4 of 4 starts pass
padded-words-1, ``6_final.v``     4 of 4 starts pass
release 1.2, ``6_final.v``        4 of 4 fail, ``PADDED_WORDS is 573,
                                  expected 65535``
================================  ==========================================

With the changed bench, ``signoff run ... --only mutants,coverage`` passed
again: 27 of 30 and 20 of 20 mutants, lines 99.6% and branches 99.2%, the
saturation bench passing on the RTL as ``bench2``.

From a clean clone
------------------

Run clean-8 was ``make signoff`` in a clean clone of 71160b5 (the release
with the bench and script changes above) with an empty home folder:

.. code-block:: text

   BASE PASS: 5e05517 rebuilt in 65 min, equal to release-1.2.md5
   PASS: all 346702 instances keep their master, location, orientation and status
   MASKS PASS: 7 metal layers differ, no base layer differs
   SIGNOFF PASS karpathos_corr: 30 passed; not applicable: lock, rebuilt, levels, faults
   Measurements met: metric-utilization metric-clocks metric-hold metric-scan metric-reset metric-power metric-spares
   GATESIM PASS: karpathos_saturate_tb, 4 runs on 1_2_yosys.v
   GATESIM PASS: karpathos_saturate_tb, 4 runs on 6_final.v

It exited 0 in 117 minutes. ``lock`` had nothing to compare, since the
clone has no locked copy beside it; the working tree's release run above
passed it. The ``6_final.odb`` and ``6_final.v`` of clean-8 equal those of
padded-words-1 byte for byte, and ``scripts/mask_diff.py --records`` finds
the two GDS files different only in the date stamps of 231 records.

Extra rules
-----------

The kit's extra DRC rules, which a release of this size leaves out, ran on
padded-words-1 in their own configuration (``signoff run
signoff/karpathos_corr_extra_drc.toml --only drc``, patience 8)::

   PASS  drc          3 of 3 items passed, 5885 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

No marker in the main or the extra rules, as on route-9 (110 minutes
there, 98 here, on a shared machine).

Density
-------

Sign-off leaves the kit's density rules out unless they are asked for. We
ran them once on padded-words-1 in a configuration of their own
(``signoff run signoff/karpathos_corr_density.toml --only drc``, 698 s).
The deck gave 69 markers, every one a minimum-density rule:

.. code-block:: text

   fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
   fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
   fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio
        for any 800.0 x 800.0 um2 chip area [%]: 25.00'
   fail rule/M2Fil.h: 15 of '5.18. M2Fil.h: ...'   (and M3Fil.h, M4Fil.h, M5Fil.h, 15 each)
   fail rule/M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c: 1 each, global density

The block carries no Activ or metal fill, and nothing on TopMetal2, which
is left to the chip. No maximum-density rule fired. The fill has to be
added before tape-out, at the chip or in a fill step of the block; that is
open, and it is written in the README and the integration notes.

Not checked: the inside of the SRAMs, which DRC and LVS take as black
boxes. The fill that density needs is open.
