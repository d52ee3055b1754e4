Karpathos-CORR verification
===========================

The block is verified at the top level by one self-checking testbench,
written from *Karpathos-CORR interface* and not from the RTL. It drives
both streams and the register ring, holds every output to a
transaction-level model of its own, and checks the stream and ring
protocols in every cycle. A separate reference model in Python, written
from the same document, generates the workload's vectors and expected
dumps, so the two models are compared on every workload run.

Testbench
---------

The bench has twelve runs, selected by plusargs. Each ends with
``BENCH PASS`` only if all of its checks passed.

==============================  ================================================================
run                             what it covers
==============================  ================================================================
``test=workload``               full rate with the generated vectors, three integrations of
                                L = 20, every word against both models; prints
                                ``FIGURE frame_cycles`` and ``FIGURE dump_slots``
``test=idle``                   one short integration, then the stream idle and the ring quiet
                                with clocks running (the idle activity for power)
``test=scans``                  two scans with an idle gap and a commit in it (R1), a large
                                phase step committed in steady traffic at L = 1 and L = 256
                                (R2, C3), a scan that stops after exactly 4 x L frames (C2),
                                restart while idle and with a partial integration
``test=errors``                 10-beat, 20-beat and tuser-changing frames (R4), malformed
                                frames on each side of a boundary (C1), more than 256 frames of
                                one channel
``test=core_reset``             rst_core_n in mid-dump with m_axis_tready low (R7), in
                                mid-traffic (R8), a dump queued behind padding, a restart after
                                a reset that met a waiting close
``test=rd_reset``               rst_rd_n in mid-dump, DROPPED_WORDS range, first cycle after
``test=ring_reset``             rst_ring_n in mid-traffic and with a commit pending, first and
                                third cycle after
``test=reset_sweep``            each reset at its minimum length, alone and together, from a
                                random state, stepped across commit, status and dump crossings
                                (R9, C4)
``test=ring``                   every register, refused writes (R10), status reads while idle
                                and in core reset (C5), truncated packets, other nodes
``test=backpressure``           random m_axis_tready, three integrations after a long idle
                                spell (R3), L = 10 against L = 9 (R6)
``test=limits``                 L = 1 and 256, phase wrap both ways, full-scale samples, a
                                channel with no frames
``test=random,seed=1``          random frames, channels, errors, gaps, back-pressure, commits
==============================  ================================================================

Two concurrent assertions in the RTL run in every bench run: no bank read
meets a pending write of the same word, and each frame's last accumulator
write comes at most 16 + N cycles after its last beat unless a dump
delayed the frame.

Results
-------

These come from ``signoff run signoff/karpathos_corr.toml --only
lock,design,bench`` and ``--only mutants,coverage`` on the committed RTL.

=====================  ==================================================
item                   result
=====================  ==================================================
bench                  12 of 12 runs pass, about 12 s in all
``frame_cycles``       18.0 (limit 18)
``dump_slots``         72 (limit 72)
line coverage          99.6%
branch coverage        99.1%
mutants, all modules   27 of 30 caught (bar 26)
mutants, control       20 of 20 caught (bar 14)
=====================  ==================================================

Three mutants survive. We found no port-visible difference for any of
them:

- ``corr_ctrl`` ``slot_valid`` without its reset. Its next value comes
  only from registers held in reset, so it clears at the first clock edge
  of a reset, and every reset lasts many cycles.
- ``reset_sync`` of the core with ``test_mode`` stuck at 1, which
  releases the core 2 cycles early. Nothing in the core moves until a
  commit, and a commit can only follow the ring's own two-flop view of
  the reset. The synchronizer guards recovery and removal timing, which
  RTL simulation cannot show.
- ``operand_xbar`` with bit 9 of a part-select index inverted. Verilator
  cuts the index to the 9 bits that the 512-bit vector needs, so the
  mutant simulates exactly like the design.

Known weaknesses
----------------

- The reset sweep steps each reset over a sample of offsets (10 ring-reset
  and 6 core-reset steps across a commit, 24 across a status read, 7
  across a dump word), not over every cycle of each transfer.
- Status reads taken while traffic runs are checked for ``DONE`` and
  ``NOCORE`` only, not for their data.
- The rule that a commit with no integration open applies within 8
  ``clk_core`` cycles is not measured.
- The first-cycle checks after a reset skip the edge where a reset is
  asserted, because the bench asserts resets just after a clock edge.
- The check on a status read behind one for another node depends on the
  bench's fixed clock phases; another relation of ``clk_ring`` to
  ``clk_core`` could hide the fault that it catches.
- The latency assertion is switched off for any frame that a dump delayed,
  including a dump cut short by ``rst_rd_n``, so it covers only frames
  with no dump in their window.
- The races that C4 fixes (a foreign reset arriving one cycle after the
  cleared toggle or pointer) cannot occur in zero-delay simulation. The
  fix rests on the three-flop synchronizers, whose structure signoff's
  crossings check holds, and a gate-level run with the reset edge moved
  across one core period (R9) has not been made.
- The Python model leaves out resets, timing and single shadow writes, so
  the reset runs take their expected values from the bench's own model
  only.
