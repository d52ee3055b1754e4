equiv-2: stream_out of release 1.3 against release 1.2
======================================================

Release 1.3 changes the RTL in one place. ``PADDED_WORDS`` is the 16-bit
count of padded words that ``stream_out`` keeps in Gray code
(``padded_gray``, clocked by ``clk_rd`` and cleared by ``rst_rd_n``). It now
holds at 65535, where release 1.2 (5e05517) wrapped to 0 (see
*Karpathos-CORR interface*, section "Registers"). We proved the new unit
equal to the old one below 65535, proved the properties of the new counter
on its own, and ran the whole block beside release 1.2 on random traffic.
The runs were::

   make equiv-units
   make lockstep

``make equiv-units`` now holds 15 proofs. The 13 of release 1.1 against
release 1.0 (run record equiv-1) are unchanged and were proved again. The
two new ones are proved in about a second each::

   stream_out                   one step, smtbmc z3      proved     1 s
   stream_out_count             one step, smtbmc z3      proved     0 s
   15 proofs, 0 not proved, 9 s
   EQUIV PASS

Before its proofs, the script checks that ``rtl/`` of the working tree
differs from release 1.2 in ``stream_out.sv`` alone and holds no untracked
file. The release 1.3 copy is read from the working tree, which was the
same as commit 8297766.

What was proved
---------------

``stream_out`` holds five registers with 29 bits in all:
``m_axis_tvalid``, ``m_axis_tlast``, ``word_count`` (10 bits), ``padding``
and ``padded_gray``. Here a state means any value of these 29 bits, whether
reset can reach it or not. A ``word_count`` above 575 is included, for
example.

================  ==========================================================  ========
proof             claim                                                       result
================  ==========================================================  ========
stream_out        From any state that both releases share, with the count     proved
                  below 65535, and with any inputs, every output is equal in
                  that cycle and every register is equal in the next.
stream_out_count  From any state of release 1.3 and with any inputs, a step   proved
                  without a reset never lowers the count and changes at most
                  one bit of ``padded_gray``, and a count of 65535 stays.
================  ==========================================================  ========

The claim of ``stream_out`` is the induction step of a proof whose
invariant is "both copies hold the same state", taken from every state and
not only from reachable ones. All five registers have an asynchronous
reset, so the copies start equal after reset. It follows, by induction over
the cycles, that they agree in every cycle as long as the count stays below
65535. The first cycle in which they can differ is the one after a padded
word is counted at 65535. We did not use
k-induction from reset. With the count assumed below 65535 in every cycle,
it would prove the same claim for reachable states only.

Method
------

Both miters start from a free state and check one clock step. SBY runs
each as a bounded check of two cycles (``mode bmc``, depth 2), which
decides that step completely because nothing constrains the first cycle
beyond what is listed here. The clock gate is taken as an enable, as in
equiv-1.

- ``stream_out`` instantiates release 1.2 (suffix ``_r12``) and release 1.3
  (``_r13``) on shared inputs. ``gate_enable.py`` pairs the 29 register
  bits by name and makes each pair equal in the first cycle, with free
  values. The count decoded from ``padded_gray`` is assumed below 65535
  there. The outputs (``read_pop``, ``read_pad``, ``m_axis_tvalid``,
  ``m_axis_tlast`` and ``padded_gray``) are compared in the first cycle and
  the five registers in the second.
- ``stream_out_count`` instantiates release 1.3 alone, with a free initial
  state. The miter decodes the Gray count itself and keeps the values of
  the first cycle to compare with the second.
- Every input is free, ``scan_en`` included, so the gate is covered open
  and closed. ``rst_n`` is free in the first cycle and held high in the
  second, so that every register shows the value that it stored.
- SBY models the asynchronous reset at cycle level (async2sync). A low
  ``rst_n`` shows the reset values in the same cycle and loads them for the
  next. A reset in the first cycle therefore shows the cleared count there,
  and the properties of ``stream_out_count`` hold through it. The one-bit
  property says nothing about the reset itself, which clears the count from
  any value in one step.

Without the bound on the count, the ``stream_out`` miter fails as it
should (a one-off run, not part of the target). From a count of 65535 with a padded word, release 1.2 goes to Gray
0x0000 and release 1.3 stays at 0x8000.

Planted faults
--------------

``scripts/equiv/run --planted`` now plants 15 faults. Each line of
``scripts/equiv/planted.tsv`` names the unit copy that it changes, and the
proof of release 1.3 alone reads a copy of its own, so that each of the two
new faults reaches one proof only. Both proofs failed, with these
counterexamples from a free state:

================  ===============================================  ============================================
proof             fault in release 1.3                             first failure
================  ===============================================  ============================================
stream_out        ``padded_full = &padded_binary[14:0]``, so the   ``padded_gray`` of the copies differs in
                  count also holds at 32767                        step 1, from a count of 32767
stream_out_count  ``read_pad & !padded_full`` reduced to           the count falls and does not hold at 65535,
                  ``read_pad``, release 1.2's wrap                 step 1, from 65535
================  ===============================================  ============================================

::

   planted faults found with a counterexample: 15 of 15

The Makefile now checks for 15 of 15. The second fault gives the counter
release 1.2's behaviour, so the proof of the counter rejects the wrap.
``scripts/equiv/run --strict`` runs the same 11 proofs as before and fails
all 11, as listed in equiv-1. The stream_out miters have no interface
conditions to drop, so the strict run leaves them out.

Lockstep against release 1.2
----------------------------

``make lockstep`` now compares the working RTL with release 1.2
(``LOCKSTEP_REV`` 5e05517). Seeds 1 to 12 ran 250,000 ``clk_core`` cycles
each, 4 at a time, and took 62 s in all, 22 s of it for the build::

   seeds 1 2 3 4 5 6 7 8 9 10 11 12, 250000 clk_core cycles each, against 5e05517, 62 s
   PADDED_WORDS at most 1247 in either design (saturation at 65535)
   LOCKSTEP PASS

Every output was equal in every cycle on every seed. Three things changed
in the bench and its script:

- Release 1.2 has the working ``corr_ctrl``, so the script now fails a
  seed on any assertion of the release, where it only listed them for
  releases 1.0 and 1.1. No assertion of either design failed.
- ``PADDED_WORDS`` reaches the ports only in ring reads of ``WORDS``, so
  ``padded_gray`` of the two designs is also compared in every ``clk_rd``
  cycle.
- Each seed reports the highest count reached in each design, and the
  script fails a seed whose log lacks that line.

====  =========  =========  ===========  ==============  =========  ============
seed  words out  dumps out  core resets  core resets     rd resets  PADDED_WORDS
                                         in a dump                  at most
====  =========  =========  ===========  ==============  =========  ============
1     39,860     68         11           5               10         481
2     38,173     64         13           4               12         484
3     42,981     72         11           4               9          458
4     34,221     58         12           6               9          542
5     53,240     90         12           8               8          1,247
6     50,211     85         9            5               11         501
7     67,887     115        11           5               12         416
8     48,965     85         12           6               9          550
9     47,826     80         10           4               15         216
10    72,159     118        8            4               13         110
11    38,204     64         11           3               8          429
12    36,873     63         10           1               8          575
====  =========  =========  ===========  ==============  =========  ============

The traffic stays far below saturation. The highest count is 1,247 (seed
5), about 2% of 65535, so the lockstep never reaches the count at which
the releases differ.

The two new checks of the lockstep were each seen to fail once on a bad
input. With
the release's assertions made binding against release 1.1 (5ee6918), seed 7
failed on the old latency assertion of ``corr_ctrl`` at 423,527 ns. With a
working copy of ``stream_out`` that holds at 127, seed 1 failed at
``clk_rd`` cycle 14,747 on ``padded_gray`` (working 0x40, release 0xc0).
Both were one-off runs in a scratch folder, and neither is part of the
targets.

Not proved
----------

- Saturation in the whole block. Only ``stream_out_count`` covers the
  count at 65535. The lockstep reaches 1,247 at most.
- The crossing. That ``config_xfer`` samples the Gray count safely, and
  that it hides the jump to 0 at ``rst_rd_n`` by reading zero while the
  readout is in reset, was not proved here. The one-bit property excludes
  the reset.
- Reset timing. The reset is modelled at cycle level. Its synchronizer and
  the release edge are not part of the miters.
- The clock gate is taken from the kit's functional model of the cell,
  with an enable that meets the gate's setup time, as in equiv-1.
- The lockstep's stop on a seed log without the ``PADDED_WORDS`` line was
  not seen to fail.
- The comparison of ``padded_gray`` in the lockstep uses a hierarchical
  name. It relies on the net having that name in the top level of both
  releases.
