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
``BENCH PASS`` only if all of its checks passed. While ``ring_in_valid``
is low the bench drives random bytes on ``ring_in_data``, except in
``test=workload`` and ``test=idle``, whose activity the power ratio is
taken from. There the ring is quiet and its data lines hold.

The core period is a plusarg (``+period_ns``, 7.2727 ns by default), and
every run prints it. Sign-off appends ``+period_ns`` of the first clock of
``design.json`` to every run, and the bench takes the first value given.
In release 2.0 every run but ``test=backpressure`` is at 6.6667 ns (see
"Release 2.0 at 150 MHz").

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
                                restart while idle and with a partial integration, a third
                                restart held behind two waiting closes
``test=errors``                 10-beat, 20-beat and tuser-changing frames (R4), malformed
                                frames on each side of a boundary (C1), more than 256 frames of
                                one channel
``test=core_reset``             rst_core_n in mid-dump with m_axis_tready low (R7), in
                                mid-traffic (R8), a dump queued behind padding, a restart after
                                a reset that met a waiting close
``test=rd_reset``               rst_rd_n in mid-dump, DROPPED_WORDS range, first cycle after
``test=ring_reset``             rst_ring_n in mid-traffic and with a commit pending, first and
                                third cycle after
``test=reset_sweep``            the reset requirements in seven parts (see below): minimum
                                length from a random state, commit latency, assertion at clock
                                edges, and every cycle of the commit, status, FIFO and
                                padded-word crossings (R9, C4), prints ``FIGURE commit_cycles``
``test=ring``                   every register, refused writes (R10), status reads while idle
                                and in core reset (C5), truncated packets, other nodes, a status
                                read behind one for another node at three clock phases
``test=backpressure``           random m_axis_tready, three integrations after a long idle
                                spell (R3), L = 10 against L = 9 (R6), at 7.2727 ns
``test=limits``                 L = 1 and 256, phase wrap both ways, full-scale samples, a
                                channel with no frames, every phase carrying into its top byte
``test=random,seed=1``          random frames, channels, errors, gaps, back-pressure, commits,
                                status reads in traffic
==============================  ================================================================

Two concurrent assertions in the RTL run in every bench run: no bank read
meets a pending write of the same word, and each frame meets the latency
bound of *Karpathos-CORR interface*, section "Latency". A frame with a
dump active in its own window has no bound and is not checked.

Status reads in traffic
~~~~~~~~~~~~~~~~~~~~~~~

A read of ``STATUS`` or ``FRAMES`` is checked in every run, quiet or not.
The bench keeps every state that its model's ``STATUS`` and ``FRAMES``
took over the last 4000 ``clk_core`` cycles. The snapshot is taken in some
cycle between the arrival of the ``ADDR`` byte and the reply, and the
model counts a frame's end up to 24 cycles before the core does, so the
reply must equal one of the states from 24 cycles before the ``ADDR``
byte to the reply. Three fields are judged more loosely:

- Bit 2 (dump active) is held to 1 only while a dump is surely running,
  from 60 cycles after its close until 40 words before its end on
  ``m_axis``, and to 0 only while none is. At most 17 words sit between
  the core and the port, and the core queues a few more.
- Bit 3 (SRAM half) is not checked while a close waits for its swap,
  because the half toggles at the swap and a swap waits for the previous
  dump.
- No state is checked while a commit is in flight or a reset has left
  two candidate outcomes open.

``WORDS`` read in traffic is held to the ``DROPPED_WORDS`` and
``PADDED_WORDS`` ranges of the bench, widened by a reset or by padding
between the request and the reply. A reply without ``NOCORE`` fails when
``rst_core_n`` fell four ``clk_ring`` cycles or more before the reply's
CMD byte left and was still low, because the ring sees the pin through
two flops.

Reset tests
-----------

Each reset is tested at its minimum length, alone and together, from a
random start state, in each cycle of every transfer between clocks, with
an access in the first cycle after it ends. ``test=reset_sweep`` does this
in seven parts. ``+sweep=NAME`` runs one of them alone (all by default).

.. list-table::
   :header-rows: 1
   :widths: 12 22 54 12

   * - part
     - resets
     - span
     - steps
   * - ``minimum``
     - each alone, all three
     - after 400 cycles of random traffic, ring reads and back-pressure
     - 4
   * - ``latency``
     - ``rst_core_n``
     - a commit with a beat waiting, at eight phases of ``clk_ring`` against
       ``clk_core``
     - 8
   * - ``edges``
     - each alone
     - 50 ps before, at and 50 ps after a rising edge of each of the three
       clocks, with the reset's own output busy
     - 27
   * - ``commit``
     - ``rst_ring_n``, ``rst_core_n``
     - 260 ns from one ``clk_ring`` cycle before the node executes a
       ``COMMIT`` write until its acknowledge is back in the ring
     - 42 + 42
   * - ``status``
     - ``rst_core_n``, ``rst_ring_n``
     - 650 ns from one ``clk_ring`` cycle before the ``ADDR`` byte of a
       ``STATUS`` read until its last data byte leaves
     - 103 + 103
   * - ``fifo``
     - ``rst_rd_n``, ``rst_core_n``
     - 100 ns from the ``m_axis`` handshake of dump word 60
     - 25 + 25
   * - ``padded``
     - ``rst_rd_n``, ``rst_core_n``
     - 120 ns from one ``clk_ring`` cycle before the ``ADDR`` byte of a
       ``WORDS`` read made while a cut dump is padded
     - 29 + 29

In the four crossing parts the reset is asserted 13 ps after every rising
edge of the two clocks of the crossing, taken together, from the start of
the span to its end, so every cycle of the source and the destination
clock receives one step. Words leave ``m_axis`` at one per ``clk_rd``
cycle, so the 100 ns of the ``fifo`` span hold the whole way of a word
into the FIFO, out on ``m_axis`` and its read pointer back. The step
counts are those of ``test=reset_sweep`` in the release 1.x sign-off run
given under results, measured at 7.2727 ns. The four crossing parts step
on every ``clk_core`` edge, so they take more steps at 6.6667 ns. Release
2.0's counts are in the run record of release 2.0.

Each reset is held for its minimum length. After ``rst_ring_n`` the bench
starts a ``CONTROL`` read whose first byte meets the third ``clk_ring``
edge after the release, the first edge that the node takes. After
``rst_core_n`` it starts a ``STATUS`` read at once, and in the ``edges``,
``fifo`` and ``padded`` parts a beat waits at ``s_axis`` from the first
``clk_core`` cycle and must not be taken before the next commit.
``m_axis_tready`` is high in the first ``clk_rd`` cycle after ``rst_rd_n``.

The checks after each step are those of the other runs: every dump word
against the model, padding of a cut dump, ``DROPPED_WORDS`` and
``PADDED_WORDS`` ranges, quiet register reads, and the protocol checkers.
After ``rst_ring_n`` in the ``commit`` part the bench keeps the settings
with and without the commit until a dump tells them apart, and fails if
the dump matches neither (a split commit). After ``rst_core_n`` in the
same part, ``s_axis_tready`` tells whether the commit survived, and every
fourth step a dump checks the settings. These dumps carry one integration
of channel 0, whose words are the first 144, and a minimum-length
``rst_rd_n`` ends each of them after word 160. In the ``fifo`` part a
``rst_rd_n`` likewise ends the padding after ``rst_core_n`` once 20 zero
words have passed. The ``padded`` part follows padding to its end.

Assertion at a clock edge
~~~~~~~~~~~~~~~~~~~~~~~~~

In the ``edges`` part each reset falls 50 ps before, exactly at, or 50 ps
after a rising edge of ``clk_core``, ``clk_rd`` or ``clk_ring``. One ps
after the assertion the own output of the domain (``s_axis_tready``,
``m_axis_tvalid``, ``ring_out_valid``) must be low. At the next edges the
checkers require no transfer. A reset that falls exactly at an edge shares
the time step of that edge, and the simulator may run the bench's
monitors before or after it. The monitors are therefore masked for that
one step, so that the edge counts as one before the reset, and the
release is moved 13 ps off the edge. All 27 assertions met their output
high.

Commit latency
~~~~~~~~~~~~~~

A commit with no integration open must apply within 8 ``clk_core`` cycles
of reaching the core. The bench counts from the ``clk_ring`` edge that
drives the reply's CMD byte, 8 cycles after the CMD byte arrived, which is
the latest moment the node can have executed the write. After
``rst_core_n`` with a beat waiting, the count runs to the rise of
``s_axis_tready``, and so includes the crossing and the register of
``s_axis_tready``. It must be 8 or less. In the release 1.x sign-off run
given under results, measured at 7.2727 ns, it took 5 cycles at all eight
phases (``FIGURE commit_cycles 5``), with the first ``clk_core`` edge 0.4
to 5.9 ns after the executing edge. Release 2.0's figure is in the run
record of release 2.0.

Status read behind another node's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test=ring`` sends a cut-off status read for the next node one idle byte
ahead of one for this node, drops a frame between the two ``ADDR`` bytes,
and expects ``FRAMES`` to count it. The check runs three times: at the
bench's starting phase, and after one high phase of ``clk_ring`` is
stretched by 2.43 ns and then by 4.87 ns. At 7.2727 ns this moves its
edges by about a third and two thirds of a ``clk_core`` period, and at
6.6667 ns by 0.36 and 0.73 of a period.

Gate-level reset race
---------------------

The race that C4 fixes needs real delays. ``scripts/reset_race`` (``make
reset-race``) makes a timed run of the final netlist at each corner:

- OpenROAD writes SDF from ``6_final.odb`` and the flow's extraction, with
  the cells' and the SRAM's Liberty of the corner and the capacitance
  scaled as sign-off scales it (1.12 at slow, 1 at typical, 0.88 at fast).
- Icarus Verilog simulates ``6_final.v`` with the kit's cell models, which
  have specify blocks, and the kit's SRAM model, with the SDF annotated.
- A small bench of its own, ``tb/reset_race_tb.v``, drives the ports.

Icarus cannot find escaped instance names that hold dots in an SDF, so the
script gives both files plain names. It keeps the cells' IOPATH delays
and drops the interconnect delays (a few ps each) and the timing checks,
which Icarus does not support. The bench also checks that
``s_axis_tready`` follows ``clk_core`` with a delay, so a run in which the
SDF did not take effect fails.

The script takes the ``clk_core`` period from the first clock of
``design.json``, prints it and passes it to the bench as ``+period_ns``.
The bench prints the period that it runs at, and a corner fails when that
is another one. This was seen once, on a copy of the bench that ignored
the plusarg (``corner typ: RACE FAIL, the bench ran at clk_core 7.2727 ns,
not 6.6667 ns``).

The bench drives its inputs 3.5 ns after a ``clk_core`` edge and 5 ns after
a ``clk_ring`` edge. The port budgets count from each clock's mean arrival
at its registers, which is 2.3 ns after the port at slow, so an input that
changes earlier is a hold miss of the bench, not of the block. The first
slow-corner run drove them 1 ns after the edge and lost every ring write
that way.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - case
     - steps
     - check
   * - ``rst_core_n`` moved across one ``clk_ring`` period, 150 to 105 ns
       before a write executes
     - 10
     - a ``PHASE`` write that the node executes after the assertion is
       done and not refused, reads back, and ``CONTROL`` shows neither
       ``PENDING`` nor ``REFUSED``
   * - ``rst_ring_n`` moved across one ``clk_core`` period in steps of an
       eighth of it (0.909 ns at 7.2727 ns, 0.833 ns at 6.6667 ns)
     - 8
     - an uncommitted ``LENGTH`` of 6 is not taken, so four frames at
       L = 1 close the integration

On the netlists of runs route-6 (release 1.0), route-8 (release 1.1),
route-9 (release 1.2) and padded-words-1 (release 1.3) all three corners
pass at 7.2727 ns (``RACE PASS``, 78 us simulated at each corner):

======  ===========  ===========  ===========  ==============  ======
corner  route-6      route-8      route-9      padded-words-1  result
======  ===========  ===========  ===========  ==============  ======
slow    2.450 ns     3.050 ns     3.070 ns     3.070 ns        pass
typ     1.490 ns     1.830 ns     1.820 ns     1.820 ns        pass
fast    0.950 ns     1.150 ns     1.120 ns     1.120 ns        pass
======  ===========  ===========  ===========  ==============  ======

The figures are the delay of ``s_axis_tready`` after its ``clk_core``
edge. It is longer from route-8 on, whose cause was not looked into;
sign-off times the port against its budget, and that passes. From route-9
on, the spare gates have their inputs on one tie net, so Icarus matches no
delay path from their second input (413 at each corner, 412 on
padded-words-1, whose used spare has its inputs on signal nets). The script counts
those and fails a corner on any other delay path that the SDF cannot give.
That rule was seen to fail once, on a copy of the typical SDF with one
instance renamed. The results of release 2.0 on its own layout are in the
run record of release 2.0.

Both checks fail on an RTL copy without the mask in question, with the
bench's present input timing (see below). The run is not part of
``signoff``.

Planted faults
--------------

Each new check was run once against a copy of the RTL with one small
fault, outside the repository. The copies are not kept. These runs were
made at the 7.2727 ns period of releases 1.x.

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - fault in the copy
     - run
     - first failing line
   * - commit request synchronizer of 7 flops instead of 3 (commit 4 cycles
       later)
     - ``reset_sweep +sweep=latency``
     - ``a commit with no integration open took 9 clk_core cycles to apply,
       the limit is 8``
   * - reset synchronizer asserted on the clock edge instead of at once
     - ``reset_sweep +sweep=edges``
     - ``s_axis_tready still high after rst_core_n was asserted``
   * - ``STATUS`` bit 2 (dump active) tied to 0
     - ``random +seed=1``
     - ``ring packet (HOP 00 CMD 00 ADDR 42, 7 bytes): snapshot 00020003
       matches no state of the model between clk_core cycles 5355 and 5444``
   * - status request decoded without the HOP check
     - ``ring``
     - ``FRAMES read behind a status read for another node is 00000000,
       expected 00000001 (clk_ring phase 0)``, and the same at phases 1
       and 2
   * - commit acknowledge not following the request while the ring is in reset
     - ``reset_sweep +sweep=commit``
     - ``dump 0 word 0 (channel 0, beam 0, baseline 0) is 0000008c, expected
       00000084``
   * - ``NOCORE`` tied to 0
     - ``reset_sweep +sweep=status``
     - ``ring packet (HOP 00 CMD 00 ADDR 42, 7 bytes): no NOCORE with
       rst_core_n asserted 350.0 ns before the reply``
   * - FIFO write pointer not cleared while the readout is in reset
     - ``reset_sweep +sweep=fifo``
     - ``m_axis word 0000004e with no dump expected``
   * - ``PADDED_WORDS`` cleared by ``rst_core_n``
     - ``reset_sweep +sweep=padded``
     - ``ring packet (HOP 00 CMD 00 ADDR 44, 7 bytes): PADDED_WORDS is 193,
       expected 224 to 251``
   * - ring ``PENDING`` without the ``core_up`` mask
     - gate-level bench on the RTL in Icarus
     - ``RACE FAIL 2542.83 ns: write refused or not done after rst_core_n
       against clk_ring``
   * - core ``cfg_pending`` without the ``ring_up`` mask and the acknowledge
       not following
     - gate-level bench on the RTL in Icarus
     - ``RACE FAIL 41792.83 ns: integration of L = 1 not closed after
       rst_ring_n against clk_core``
   * - bit 4 of phase accumulator 6 inverted on advance (the surviving
       mutant)
     - ``limits``
     - ``dump 8 word 9 (channel 0, beam 0, baseline 19) is 00150003,
       expected 0017ffff``; the previous bench passed this copy
   * - each of bits 15:0 inverted on advance, in each of the 32
       accumulators (512 copies)
     - ``limits``
     - all 512 fail the carry integration, 214 of them first there
   * - a restart never held behind two waiting closes
     - ``scans``
     - ``ring packet (HOP 00 CMD 00 ADDR 42, 7 bytes): snapshot 0012000d
       matches no state of the model between clk_core cycles 63455 and
       63544``
   * - a restart held behind one waiting close already
     - ``scans``
     - ``ring packet (HOP 00 CMD 01 ADDR 02, 7 bytes): REFUSED is 1,
       expected 0``

Four faults were not caught by the sweeps: ``PADDED_WORDS`` read without
the ``read_up`` mask, the FIFO write pointer synchronizer with 2 flops
instead of 3, ``cfg_pending`` without the ``ring_up`` mask alone, and
``snapshot_arrived`` without the ``core_up`` mask. At zero delay the
cleared value and the foreign reset arrive in order, and ``cfg_pending``
must hold for two cycles before the core takes it. A fifth, ``STATUS``
data not qualified by ``snapshot_ready``, passes the ``status`` part,
whose stale snapshots are zero by then, and fails ``test=ring`` (``data
00040001 with NOCORE``).

Clock gates of release 1.1
--------------------------

Release 1.1 moves the control registers of the input, the slot sequencer,
the dump sequencer and the banks' pipelines behind clock gates, and puts
the phase accumulator and frame buffer gates behind one gate each. None of
this may change what the block does. The released bench is locked for this
change and passes unchanged. Two more checks were written for it.

Lockstep against a release
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lockstep`` (``scripts/lockstep/run``) reads the RTL of a release
from the git history, release 1.3 (commit 3c0fad3) unless another commit
is given, renames its modules and builds it with Verilator beside the
working RTL. Both get the same inputs on all three clocks and resets, and
every output bit is compared at the falling edge of its clock in every
cycle, valid or not. The traffic is random:
good, short, long and mislabelled frames, ring writes, commits, restarts
and status reads, packets for other nodes, ``m_axis_tready`` stalls,
resets of each domain at random times, and idle spells of 1,500 to
20,000 cycles, with each clock period moved by up to 2.5% per seed and
random phases. The nominal ``clk_core`` period comes from the first clock
of ``design.json`` and is printed.
Every variable starts from a random value, so the two designs must agree
once reset has acted. It needs a clone that holds the release's commit.
The table below was run at a nominal ``clk_core`` of 7.2727 ns, and every
row except the third against release 1.0 (commit 064087d).

=====================================================  ===================================
design                                                 result
=====================================================  ===================================
release 1.0 against itself                             ``LOCKSTEP PASS``, 76 s
RTL of commit 915f56c (the gates of release 1.1)       ``LOCKSTEP PASS``, 12 seeds of
                                                       250,000 ``clk_core`` cycles, 89 s
working RTL with the present latency assertion,        ``LOCKSTEP PASS``, 12 seeds of
against release 1.1                                    250,000 ``clk_core`` cycles, 75 s,
                                                       the release's own latency
                                                       assertion fails in seed 7
``written`` cleared to ones in ``dump_ctrl``           fails on all 12 seeds
``read_next`` left out of the bank gate's enable       fails on all 12 seeds
=====================================================  ===================================

The first mismatch of the ``dump_ctrl`` fault was ``LOCKSTEP MISMATCH seed
1 at 3072.521 ns, clk_rd cycle 300: m_axis_tdata working 0x9c345aee
release 0x1a``. A seed also fails on a time-out, on too little activity,
or on any RTL assertion that fails in the working design. The
release's own assertion failures are listed and do not fail a seed.

Unit equivalence of the gating change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make equiv-units`` (``scripts/equiv/run``, run in CI) proves each unit
whose clock gating changed in release 1.1 against its release 1.0 copy,
both read from the git history: stream_in, corr_ctrl, dump_ctrl,
frame_buffer, phase_bank and acc_bank once for each bank, 13 k-induction
proofs with SBY and z3, all closed in 11 s. Clock gates are taken as
enables of the ungated clock, ``scan_en`` is 0, and registers without a
reset start equal in both copies. Outputs that release 1.1 leaves stale
while nothing reads them are compared only while they are read, under
conditions that the driving unit's own proof establishes. A strict run
that compares every output in every cycle fails, as expected for those
stale values, and is kept as ``scripts/equiv/run --strict``. One removed
enable term in each unit is found by every proof (``--planted``, 13 of
13). The composition through corr_core and the unchanged units between
them was not proved (run record equiv-1).

Wake-up bench
~~~~~~~~~~~~~

``tests/wake/karpathos_wake_tb.sv`` is a bench of its own, listed as an
extra bench of the sign-off configuration, so it counts for coverage and
mutants but not at a release. It reuses the released bench's model and
checkers and holds every output word, ``tlast``, ring reply and the
``STATUS``, ``FRAMES``, ``WORDS`` and ``CONTROL`` registers to the model.
Each case starts after an idle spell of 3,000 ``clk_core`` cycles with all
clocks running. Once nothing can hold the input, ``s_axis_tready`` must be
high after 40 quiet cycles and beat 0 must be taken in its first cycle.

=====================  =============================================================
run                    what it covers
=====================  =============================================================
``first_frame``        first commit after idle with beat 0 waiting, back-to-back
                       frames after idle, one frame then idle then the rest of the
                       integration, restart while idle
``ring_idle``          commit, status reads and restarts while idle, with and
                       without an integration open, a refused write
``stalled_readout``    two closes into a stalled readout, single ``m_axis_tready``
                       pulses after long stalls, a stall in the middle of a dump
``rd_reset``           ``rst_rd_n`` while idle, at dump word 101 and while the dump
                       waits behind a full FIFO, then normal dumps
``gaps``               frame gaps of 1, 2, 3, 5, 17 and 300 cycles and 0 to 36, a
                       gap before every beat position, beats 4 to 9 cycles apart,
                       the same at L = 1 with dumps overlapping
``gaps +seed=2``       the same with other data and other clock phases
=====================  =============================================================

The six runs take about 2.8 s together and pass on the RTL of release 1.0
and of commit 915f56c. In 25 copies of the RTL, each with one term taken
out of one new or changed gate enable, 15 fail:

=========================================  ==========  ===========================================
term left out                              runs fail   first failing line
=========================================  ==========  ===========================================
input gate, ``s_axis_tvalid``              6 of 6      ``3 dumps missing on m_axis, 0 words into
                                                       the first``
input gate, ``cfg_pending``                6 of 6      ``s_axis_tready low after 3158 quiet
                                                       clk_core cycles``
input gate, ``close_taken``                2 of 6      the same
input gate, ``beat_valid``                 2 of 6      ``dump 2 word 0 (channel 0, beam 0,
                                                       baseline 0) is 0000007b, expected
                                                       0000006e``
sequencer gate, ``dump_request``           6 of 6      ``dump 0 word 0 ... is 00000000, expected
                                                       00000041``
sequencer gate, ``head_valid``             6 of 6      the RTL latency assertion in ``corr_ctrl``
bank gate, ``dump_slot``                   6 of 6      ``dump 0 word 8 ... is 00000041, expected
                                                       fff90004``
phase bank gate, ``cfg_take``              6 of 6      ``dump 0 word 1 ... is ffe80012, expected
                                                       001f0008``
=========================================  ==========  ===========================================

The input gate without ``half_release``, ``token_stage_valid`` or
``stage_valid``, the sequencer gate without ``closing``, and the dump gate
without ``swap``, ``dump_active`` or ``frame_start`` fail as well. Ten
copies pass. By reasoning, which no proof backs:

- six terms are covered by others in every cycle where they matter: the
  dump gate's ``prime`` and ``queue_valid`` (nonzero only while
  ``dump_active`` holds the gate open, or cleared by the next swap before
  they are read), the sequencer's ``running`` (``slot_valid``,
  ``dump_request`` and ``dump_slot`` cover it), the input's ``end_good``
  and ``fill_active`` (``beat_valid`` is set in those cycles), and the
  bank's ``write_next`` (with eight lanes every bank serves every slot, so
  ``write_enable`` follows it);
- three change only power: without the bank's ``write_enable`` a stale
  write enable rewrites the same word with the same data, and without the
  sequencer's ``slot_valid_lanes`` or ``dump_slot`` other gates stay open;
- without the input's ``pending_seen`` a stale bit lets the next commit be
  taken one ``clk_core`` cycle early. That is within the 8-cycle limit,
  but it takes one cycle of margin off the crossing of the shadow
  settings, which zero-delay simulation cannot see.

Saturation of ``PADDED_WORDS`` in release 1.3
----------------------------------------------

Release 1.3 makes ``PADDED_WORDS`` saturate at 65535 and changes nothing
else. The released bench is locked and passes unchanged, since no run of it
comes near 65,535 padded words. Four checks were added for the change.

Saturation bench
~~~~~~~~~~~~~~~~

``tests/saturate/karpathos_saturate_tb.sv`` is an extra bench of the
sign-off configuration. Sign-off runs extra benches on the RTL alone, under
its coverage and mutants, so ``make gatesim-extra``
(``scripts/gatesim_extra``) runs it on the synthesized and final netlists
at the ``clk_core`` period of ``design.json``,
with cells from Liberty and no delays, from 16 named random starts and one
power-up run (section "Gate-level runs from random starts"). It works through the ports alone. The settings stay at their reset
values (L = 1), and each channel gets one frame of a constant sample, so
every dump word is a nonzero product and a zero word on ``m_axis`` can only
be padding. Each cut holds ``m_axis_tready`` low on a dump word, holds
``rst_core_n`` low for 400 ns, and then requires the held word, zero words
up to word 575 and ``tlast`` on word 575 only. The bench counts the padded
words that it sees, so the expected count is its own.

=========================================  =========================================
step                                       ``PADDED_WORDS`` read over the ring
=========================================  =========================================
114 cuts of 574 words, one of 98           65,534
one cut of 1 word                          65,535
cuts of 574 and 275 words                  65,535 (66,384 padded words seen)
``rst_core_n`` with no dump on the port    65,535
``rst_rd_n`` alone                         0, ``DROPPED_FRAMES`` kept
``rst_rd_n`` in a stalled dump             0, ``DROPPED_WORDS`` 519
a last cut of 475 words                    475, ``DROPPED_WORDS`` 0
=========================================  =========================================

``WORDS``, ``FRAMES`` and ``STATUS`` are read 16 times in all, each against
exact values, eight of them on the way up (9,184 to 65,436). One dropped
frame goes into every integration read, so ``DROPPED_FRAMES`` shows that
each core reset cleared it. At 7.2727 ns the run simulates 739 us and
takes about 1.4 s under Verilator, so with the released bench (22 s) and the wake-up bench
(2.2 s) the bench runs stay within their 40 s. On release 1.2's
``stream_out`` it fails with ``BENCH FAIL 713646.1 ns: ring reply (CMD 00
ADDR 44): PADDED_WORDS is 573, expected 65535``. It also fails on four
mutants of the saturation condition, made by hand (``!padded_full`` stuck at
1, and bit 0, 7 or 15 of ``&padded_binary`` inverted). On both netlists of
run padded-words-1 all four starts pass, and on release 1.2's final netlist
all four fail with the same line (``make gatesim-extra-fails``). The first
gate-level runs failed from random starts with ``m_axis: tvalid high while
its domain is in reset`` at the first ``clk_rd`` edge. A register whose
reset net starts low sees no falling edge of it, so the Liberty cell model
keeps its random start value until its first clock edge, and the checker
sampled that edge. The bench's protocol
checkers now start two edges into the reset.

Unit proofs
~~~~~~~~~~~

``make equiv-units`` gained two one-step proofs (run record equiv-2). From
any state that both copies share with the count below 65535, and for any
inputs, release 1.3's ``stream_out`` gives the same outputs and next state
as release 1.2's. From any state of release 1.3 alone, a step without a
reset never lowers the count, changes at most one bit of its Gray code,
and holds 65535. Each fails on a planted fault (15 of 15 found).

Lockstep against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For release 1.3, ``make lockstep`` ran against release 1.2 (commit
5e05517) at a nominal 7.2727 ns, and it also compares ``padded_gray`` in
every ``clk_rd`` cycle. All 12 seeds passed. The
random traffic reaches at most 1,247 padded words (seed 5), about 2% of the
saturation count, so it shows only that nothing else changed.

Netlist change
~~~~~~~~~~~~~~

The release is a metal-only change of release 1.2's database, and sign-off's
``equiv`` and ``rtl`` compare its final netlist with the resynthesized RTL
of release 1.3 and with the RTL itself. The derivation is in run record
padded-words-1.

Release 2.0 at 150 MHz
----------------------

Release 2.0 runs ``clk_core`` at 6.6667 ns (150 MHz) in place of
7.2727 ns. ``clk_rd`` (10 ns) and ``clk_ring`` (50 ns) are unchanged. The
RTL changes in ``dump_ctrl`` alone. The dropped-word sum is now formed
from registers alone, and the swap, which arrives late, only selects
whether it is loaded (run record trial-2.0). The registers and cycles are
the same.

Core period
~~~~~~~~~~~

Every timed or clock-ratio run takes the core period from the first clock
of ``design.json`` and prints it:

- the gate-level reset race, whose ``rst_ring_n`` sweep steps by an eighth
  of the period
- the reset X-check
- the gate-level runs of the extra benches (``scripts/gatesim_extra``)
- the wake-up, saturation and back-pressure benches, to which sign-off
  appends ``+period_ns`` of the first clock
- the power ratio
- ``make lockstep`` and ``make latency-plant``

The reset race and the reset X-check fail when their bench reports another
period. Each was seen to fail once, on a copy of its bench that ignored
the plusarg:

.. code-block:: text

   corner typ: RACE FAIL, the bench ran at clk_core 7.2727 ns, not 6.6667 ns
   FAIL reset check rtl: the bench ran at clk_core 7.2727 ns, not 6.6667 ns

Locked bench
~~~~~~~~~~~~

The released bench is locked. Every run is at ``+period_ns=6.6667`` except
``test=backpressure``, which keeps the 137.5 MHz threshold (L = 10 with no
hold) and runs at ``+period_ns=7.2727``, which its entry names ahead of
the period that sign-off appends. At 6.6667 ns it fails as finding S1 of
*Karpathos-CORR design review* predicts (see "Misses").

Back-pressure bench
~~~~~~~~~~~~~~~~~~~

``tests/backpressure/karpathos_backpressure_tb.sv`` is an extra bench of
the sign-off configuration and checks the threshold at 150 MHz, where a
dump takes 864 ``clk_core`` cycles. An integration runs free from L = 11
and is held by the dumps at L = 10. The bench runs L = 11 and then L = 10,
seven integrations each at full input rate with ``m_axis_tready`` high,
and takes the mean interval over the last four.

=======  ==========================================  ==============================
length   check                                       result at 6.6667 ns
=======  ==========================================  ==============================
L = 11   mean 864 +- 0.1 cycles, longest input wait  864.00 cycles, longest wait 4
         at most 7 cycles
L = 10   mean 864 +- 1 cycle, longest input wait     864.00 cycles, longest wait 82
         above 7 cycles
=======  ==========================================  ==============================

The bench passes at 6.6667 ns (``BENCH PASS``). At 7.2727 ns L = 10 runs
free, and it fails with ``BENCH FAIL 162442.8 ns: L = 10 takes 792.00
cycles per integration, the dumps should hold it at 864`` (162142.8 ns
before release 2.1, whose reset sequence starts about 300 ns later). ``make
backpressure-fails`` runs it at 7.2727 ns and requires that failure. It is
part of CI.

Lockstep and latency plant
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lockstep`` runs against release 1.3 (commit 3c0fad3), with both
designs on the same clocks and the nominal ``clk_core`` of 6.6667 ns
spread by up to 2.5% per seed. All 12 seeds of 250,000 cycles pass
(``LOCKSTEP PASS``) with the ``dump_ctrl`` change in the working RTL.
``make latency-plant`` at 6.6667 ns catches the planted one-cycle delay
(``PLANTED DELAY CAUGHT at clk_core 6.6667 ns``) with the same cycle
figures as at 7.2 ns (``direct`` 18 and 34, ``close`` 19 and 35, see
"Misses").

Unit proof of ``dump_ctrl``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make equiv-units`` proves ``dump_ctrl`` of release 2.0 equal to that of
release 1.3 in one step from every state that both share, on all 7
outputs and all 18 registers (smtbmc with z3, proved in 1 s). A copy that
takes the swap without ``rd_in_reset`` fails it. The script also checks
that releases 1.2 and 1.3 differ in ``stream_out`` alone, and release 1.3
and the working tree in ``dump_ctrl`` alone. The target now runs 16 proofs
and finds 16 of 16 planted faults.

Later runs
~~~~~~~~~~

The reset race on the release 2.0 layout, the gate-level runs of the extra
benches on its netlists, the power ratio at 150 MHz, and coverage and
mutants of the bench at 2.0 come from later runs. Their results are in the
run record of release 2.0. Where this document gives figures of these,
they are those of releases 1.x, measured at 7.2727 ns.

Release 2.1
-----------

Gate-level runs from random starts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers of the block are cleared by three synchronized nets and not
by the pins. ``core_rst_n``, ``read_rst_n`` and ``ring_rst_n`` leave the
reset synchronizers, and every flop with an asynchronous reset in the
synthesized and final netlists of run route-11 (release 2.0) takes it from
one of them through buffers (354, 87 and 91 flops), apart from the six
synchronizer flops on the pins. The far domains apply their sampled copies
``ring_up_at_core``, ``read_up_at_core``, ``core_up_at_ring`` and
``core_up_at_read`` as synchronous clears. All seven names survive in both
netlists as register or gate outputs of the flat top, so the benches reach
them by the same names in the RTL and in the netlists.

``scripts/gatesim_extra`` now runs each extra bench on a netlist from 16
named random starts, ``seed1`` to ``seed16``, each
``+verilator+rand+reset+2 +verilator+seed+N`` with N from 1 to 16, and adds
one power-up run of each bench (below). Its command line and summary line
are unchanged, and it uses at most 4 threads.

Cause of the failures
^^^^^^^^^^^^^^^^^^^^^

The Liberty file gives the flops a level-sensitive clear
(``clear : "!RESET_B"``). The model that Yosys writes from it with
``read_liberty``, which ``scripts/gatesim_extra`` uses beside its own clock
gate models, acts on edges only:

.. code-block:: verilog

   module sg13g2_dfrbpq_1(CLK, D, Q, RESET_B);
     ...
     always @(posedge CLK, posedge _1_)
       if (_1_) IQ <= 1'h0;
       else IQ <= D;
     ...
     assign _1_ = ~RESET_B;

A flop is thus cleared when its reset net falls, or at a clock edge while
the net is low. The release 2.0 benches drove every pin low at 0.002 or
0.1 ns, before the first clock edge. Where a synchronizer's second flop
started at 0, its output was low from time zero and never fell. The frame
counters of ``stream_in`` sit behind their own clock gate, whose enable
(``end_event | close``) stays low through a reset, so their 94 flops kept
their start values. In silicon the clear acts on the level and clears them.
The wake-up run ``test=first_frame`` from ``seed9`` on the synthesized
netlist shows it (our own value-change dump of the bench, outside the
repository):

.. code-block:: text

   time_ns  rst_core_n  second  core_rst_n  count_gate_enable  count_clock  frame_count
     0.000           1       0           0                  0            0          966
     0.002           0       0           0                  0            0          966
   608.002           1       0           0                  0            0          966
   619.515           1       1           1                  0            0          966

The same start with the present bench, whose pins are high first:

.. code-block:: text

   time_ns  rst_core_n  second  core_rst_n  count_gate_enable  count_clock  frame_count
     0.000           1       0           0                  0            0          966
     6.243           1       1           1                  0            0          966
   299.131           0       0           0                  0            0            0
   907.131           1       0           0                  0            0            0
   919.485           1       1           1                  0            0            0

We listed every flop on a reset net that was not 0 just before the pins
rose, in the failing runs. It was the count gate's flops in every one, and
in some runs also the 14 to 22 flops of the ``m_axis_tdata`` register
behind the read data gate, which nothing judges while ``m_axis_tvalid`` is
low. The values below were held from time zero to the first read.

======================  =================  ==============================================
release 2.0 bench       starts that fail   first wrong registers and first failing line
======================  =================  ==============================================
wake-up, all six runs   ``seed9``          ``integrations`` 50848, ``dropped_frames``
                                           63098, ``discarded_frames`` 35357,
                                           ``frame_count`` 966. ``ring reply (CMD 00
                                           ADDR 42): read c6a00000, expected 00000000``
wake-up, all six runs   ``seed10``         ``integrations`` 29595, ``frame_count`` 379.
                                           ``read 739b0000, expected 00000000``
saturation              ``seed8``,         ``frame_count`` 81, 894 and 262 against 3
                        ``seed15``,        at L = 1, so no integration closes until the
                        ``seed16``         count wraps. ``dump never held word 1 on
                                           m_axis``
back-pressure           none of 16         40 of the starts 17 to 300 fail (below)
======================  =================  ==============================================

The same starts fail on both netlists with the same values, 15 of 128
runs on each. A wrong ``frame_count`` closes the first integration early or
up to 1,024 frames late, and a wrong ``channel_count`` moves the point at
which a channel's frames are discarded. Of the 40 back-pressure starts, 30
end with ``7 dumps missing on m_axis``, 2 with ``m_axis word ... with no
dump expected`` and 8 with wrong dump data. The run with wrong data in the
middle of a dump is ``seed294``, where ``frame_count`` started at 1. The
first integration closed after 43 frames in place of 44, so the last frame,
of channel 2, counted in the next one (``dump 0 word 288 (channel 2, beam
0, baseline 0) is 00000175, expected 00000182``). Each of the 40 had the
count gate's flops at their start values.

No failure had a cause in the design. None came from a register read
before it was written, from a synchronous clear behind a closed gate or
from a crossing, so no new case was added.

Reset sequence and net check
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each of the three benches now keeps every pin high from time zero for six
``clk_ring`` edges, more than the two edges of a synchronizer and the two
more that a far-domain copy needs once its own domain is released. It then
drives all three pins low 3 ns after a ``clk_ring`` edge and releases them
at the same times after that as before. The RTL assertions are switched off
until the pins fall, since the state before the first reset is undefined.

The bench watches the seven nets when it is built with ``RESET_NET_CHECK``,
which ``scripts/gatesim_extra`` defines. Sign-off's mutant runs flatten the
RTL and rename its nets, so a bench that names them does not build there.
Without the define the bench prints ``reset-net check left out, built
without RESET_NET_CHECK``, and the pins follow the same sequence. A net
counts as fallen when it goes from 1 to 0 with an edge of its own clock at
most two periods before. A far copy falls in the time step of its clock
edge, which may be stamped after it. Once the resets are released, each net that has not fallen gives
``BENCH FAIL ...: reset net NAME not seen to fall with CLOCK running``, and
the bench prints ``N of 7 reset nets fell with their clocks running``.
``scripts/gatesim_extra`` fails a run without that line, and a run other
than the power-up one that gives fewer than 7. On the release 2.0
back-pressure bench, which has no such line, it fails every run (``GATESIM
FAIL: 17 of 17 runs on 1_2_yosys.v``, each with ``no line says that every
reset net fell``).

The check was run on bad input with ``+held_high``, which keeps the pins
that it names high:

.. code-block:: text

   +held_high=rst_rd_n (RTL and both netlists)
   BENCH FAIL 1092.8 ns: reset net read_rst_n not seen to fall with clk_rd running
   +held_high=rst_core_n,rst_ring_n (RTL and both netlists)
   BENCH FAIL 1092.8 ns: reset net core_rst_n not seen to fall with clk_core running
   BENCH FAIL 1092.8 ns: reset net ring_rst_n not seen to fall with clk_ring running
   BENCH FAIL 1092.8 ns: reset net ring_up_at_core not seen to fall with clk_core running
   BENCH FAIL 1092.8 ns: reset net core_up_at_ring not seen to fall with clk_ring running

Outcome
^^^^^^^

``scripts/gatesim_extra`` on the netlists of run route-11 at
``clk_core`` 6.6667 ns:

==============================  ====  ===========  ===========
bench and starts                runs  synthesized  final
==============================  ====  ===========  ===========
wake-up, 6 runs x 16 starts       96  pass         pass
saturation, 16 starts             16  pass         pass
back-pressure, 16 starts          16  pass         pass
power-up, one run per bench        3  pass         pass
release 2.0 benches, 16 starts   128  113 pass     113 pass
==============================  ====  ===========  ===========

.. code-block:: text

   GATESIM PASS: karpathos_wake_tb, karpathos_saturate_tb, karpathos_backpressure_tb, 131 runs on 1_2_yosys.v at clk_core 6.6667 ns (187 s)
   GATESIM PASS: karpathos_wake_tb, karpathos_saturate_tb, karpathos_backpressure_tb, 131 runs on 6_final.v at clk_core 6.6667 ns (230 s)

Every run other than the power-up ones saw all seven nets fall. Outside
the script we ran ``test=first_frame``, ``test=saturate`` and
``test=backpressure`` from the starts 17 to 300 on both netlists, and all
passed. In 300 starts of ``test=first_frame`` and ``test=backpressure`` on
each netlist, every flop on a reset net was 0 just before the pins rose.
The 40 back-pressure starts that fail with the release 2.0 bench are among
them. On the RTL, built with ``RESET_NET_CHECK``, the eight runs pass from
zeros, from all ones and from ``seed1`` and ``seed9``, each with all seven
nets fallen. ``signoff run ... --only bench`` passes 17 of 17 items, but it
runs the released bench alone. ``--only coverage,mutants``, which runs the
extra benches on the RTL without the define, passes with 99.6% of lines
and 99.2% of branches, 27 of 30 mutants caught and 20 of 20 in control
logic, and the three survivors listed under "Results". The pins now fall
about 300 ns later than before, so the times in failing lines quoted
earlier for these benches move by that much.

Power-up run
^^^^^^^^^^^^

With ``+power_up`` every pin is low from time zero, and a net that never
falls with its clock running is noted, not failed. The script's power-up
run of each bench, from ``seed1``, passes on both netlists, and six of the
seven nets show no fall with their clocks running. This does not show that
power-up works in the models. From other starts the model limit above
appears, in the same starts on both netlists:

======================  ================  ===================================
power-up run            starts 1 to 300   failing starts among the 16
======================  ================  ===================================
``test=first_frame``    49 fail           ``seed9``, ``seed10``
``test=saturate``       42 fail           ``seed8``, ``seed15``, ``seed16``
``test=backpressure``   40 fail           none
======================  ================  ===================================

We probed all 300 power-up starts of ``test=first_frame`` and
``test=backpressure`` on each netlist. In every failing start
``core_rst_n`` was low from time zero with no fall and the count gate's
flops kept their start values, and no start in which ``core_rst_n`` fell
failed. The failing back-pressure starts are exactly those that fail with
the release 2.0 bench. On the RTL the power-up runs pass from zeros.

On release 2.1's own netlists (run route-12) ``make gatesim-extra`` passes
131 of 131 runs on the synthesized netlist (192 s) and 131 of 131 on the
final netlist (267 s), every run but the power-up runs with 7 of 7 reset
nets seen to fall. ``make reset-race`` passes at the typical, slow and fast
corners.

Weaknesses
^^^^^^^^^^

- The check watches the seven root nets and not each buffered branch.
  Without delays a buffer follows its input, and every asynchronous reset
  pin was traced to one of the three nets, but a branch on a wrong net
  would not be seen.
- A far copy is also cleared by its own domain's reset, so its check fails
  only when both pins stay high.
- Sign-off runs the extra benches on the RTL without the net check, since
  its mutant runs rename the nets.
- The script's power-up run starts from ``seed1`` only, where it passes.
  In the models a power-up reset reaches the reset state only where a net
  falls or a gate opens in reset, and 40 to 49 of 300 other starts fail.
- Before the pins fall the design runs for about 300 ns from its start
  state, which the benches do not judge.

Results
-------

Sign-off's bench check of release 2.0 passes 17 of 17 items at 6.6667 ns,
with ``frame_cycles`` 18 and ``dump_slots`` 72. The rest of this section
gives the figures of releases 1.x, measured at 7.2727 ns.

The figures come from ``signoff run signoff/karpathos_corr.toml --only
lock,design,bench`` and ``--only mutants,coverage`` on the RTL of commit
915f56c, with the wake-up bench as an extra bench (SIGNOFF PARTIAL, every
check that ran passed). Without the extra bench the mutants and coverage
came out the same. The same bench runs in the whole sign-off of the
hand-off database.

=====================  ==================================================
item                   result
=====================  ==================================================
bench                  12 of 12 runs pass
wake-up bench          6 of 6 runs pass, about 2.8 s
``frame_cycles``       18.0 (limit 18)
``dump_slots``         72 (limit 72)
``commit_cycles``      5 (limit 8)
line coverage          99.6% (559 of 561)
branch coverage        99.1% (233 of 235)
mutants, all modules   27 of 30 caught (bar 26)
mutants, control       20 of 20 caught (bar 14)
=====================  ==================================================

The bench before this one, in the sign-off runs of route-6 and clean-1,
caught 26 of 30. Its fourth survivor inverted bit 4 of one phase
accumulator on advance, in ``phase_bank``. An XOR does not carry, so it
shows only when it moves the top byte that the rotator uses, and random
phases and rates almost never reach that. ``test=limits`` now ends with
an integration in which every accumulator steps by 1, up or down, from
two steps before its top byte moves, with samples whose rotated power is
higher at the moved top byte. Any one of bits 15:0 inverted on advance in
any accumulator leaves a top byte behind and lowers an autocorrelation
sum.

Three mutants survive. We found no port-visible
difference for any of them:

- ``stream_in`` ``stage_valid`` without its reset. It shifts in
  ``beat_valid``, which is held in reset, and the input gate is open
  while any of its bits is set, so it clears within four cycles of a
  reset, and every reset lasts longer. On the RTL of release 1.0 the same
  draw fell on ``corr_ctrl`` ``slot_valid`` without its reset, which
  survived for the same reason.
- ``reset_sync`` of the core with ``test_mode`` stuck at 1, which
  releases the core 2 cycles early. Nothing in the core moves until a
  commit, and a commit can only follow the ring's own two-flop view of
  the reset. The synchronizer guards recovery and removal timing, which
  RTL simulation cannot show.
- ``operand_xbar`` with bit 9 of a part-select index inverted. Verilator
  cuts the index to the 9 bits that the 512-bit vector needs, so the
  mutant simulates exactly like the design.

Misses
------

The status check in traffic failed on the RTL of commit c42bead in
``test=random,seed=1``:

.. code-block:: text

   BENCH FAIL 124092.8 ns: ring packet (HOP 00 CMD 00 ADDR 42, 7 bytes): snapshot 000d0007
   matches no state of the model between clk_core cycles 16975 and 17064

A restart commit reached the core with no frame in progress while the
close before it still waited for its swap, because the dump before that
was slowed by back-pressure. The interface says that the open integration
then closes at once. The core held the restart until the waiting close had
swapped, because only one close could wait at a time, so for about 8 us
``STATUS`` showed the integration open and one close fewer (``000d0007``
where the model has closed integration 13). The dumps were unchanged.

The RTL now lets two closes wait (finding D2 in *Karpathos-CORR design
review*), and the run passes. A restart that would make a third close wait
is still held, which the interface now states. The bench's model holds
such a restart in the same way, until the first word of the earliest
waiting dump leaves ``m_axis``. ``test=scans`` stops a dump with
``m_axis_tready`` low, closes two integrations by restarts after two
frames and one, and commits a third restart after one more frame.
``STATUS`` must show three closes more with an integration open and
``CONTROL`` the commit pending, at two reads about 11 us apart. Once
``m_axis_tready`` rises, ``STATUS`` must show the fourth close with none
open, the next integration must use the held commit's settings, and every
dump must match the model in order.

The latency assertion in ``corr_ctrl`` failed in seed 7 of ``make
lockstep``, at 423,527 ns, in releases 1.0 and 1.1 alike, while every
output of the two designs agreed. A ``rst_rd_n`` of 101 ns cut a dump
while a close waited for it, and frame A, queued behind that close, was
delayed by the dump. The next frame B reached the slot sequencer 7 cycles
after the dump had ended, waited behind A and issued its last slot 29
cycles after it arrived, against a window of 27. Its last write came 37
cycles after its last beat and exactly N = 18 cycles after A's.

The design does what *Karpathos-CORR interface*, section "Latency", now
states, and the assertion checks that statement. A frame with no dump
active from its arrival at the sequencer to its last slot must issue that
slot at most 8 + N cycles after it arrived, which is 16 + N cycles from
its last beat to its last write. Behind a frame that a dump delayed it may
instead issue it exactly N cycles after that frame's last slot, or N + 1
with a close token between. The old window of 9 + N cycles allowed one
cycle more than 16 + N and is now 8 + N. With the new assertion seed 7
passes, and so do the other eleven seeds, the twelve bench runs and the
six runs of the wake-up bench.

``scripts/lockstep/planted_delay`` drives the case directly. Its bench,
``scripts/lockstep/held_close_tb.sv``, runs ``corr_core`` alone with
integrations of L = 1 and the readout stalled, so the close of the second
integration waits for the first dump with frame A behind it. Frame B's
beats are taken while A waits, and ``rd_in_reset`` cuts the dump right
after B's last beat. In the ``direct`` case B follows A, and in the
``close`` case a restart's close token lies between them. A run fails
unless A was delayed, B was not, B queued behind A, and B needed more than
the token window.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - RTL and case
     - result
   * - working RTL, ``direct``
     - B's last slot 18 cycles after A's and 34 after its arrival, the
       assertion holds
   * - working RTL, ``close``
     - 19 cycles after A's and 35 after its arrival, the assertion holds
   * - a frame started one cycle after the last slot of the frame ahead,
       ``direct``
     - 19 cycles after A's, ``Assertion failed in
       held_close_tb.u_core.u_corr_ctrl`` at 2,372 ns
   * - ``corr_ctrl`` of release 1.1, both cases
     - its assertion fails, as in seed 7
   * - working RTL without the close term in the assertion, ``close``
     - the assertion fails

The script runs the first three rows and prints ``PLANTED DELAY CAUGHT``
only if the working RTL passes both cases and the planted copy fails the
assertion. The last two rows were run once outside the script. The
table's runs had ``clk_core`` at 7.2 ns. The script now takes the period
from ``design.json`` (see "Release 2.0 at 150 MHz").

``test=backpressure`` of the locked bench fails at 6.6667 ns, as finding
S1 predicts, because L = 10 is held by the dumps at 150 MHz (L = 9 took
862.0 cycles):

.. code-block:: text

   BENCH FAIL 248819.8 ns: L = 10 takes 862.2 cycles per integration, 792 expected with no hold

The run keeps its 137.5 MHz figure and stays in at 7.2727 ns. The
back-pressure bench checks the threshold at 150 MHz.

Known weaknesses
----------------

- At zero delay a cleared toggle or Gray pointer and the two-flop copy of
  the foreign reset always arrive in order. The sweeps therefore cannot
  catch a synchronizer with one flop fewer or a missing ``read_up`` or
  ``core_up`` mask. The gate-level run covers two of these races at the
  three corners, without timing checks, so a flop that samples a
  changing input takes the old or the new value and never goes
  metastable. The FIFO pointers and ``PADDED_WORDS`` have no gate-level
  case, because a stray FIFO read after ``rst_core_n`` falls inside the
  up to four held words that the padding check allows.
- The commit latency is measured only after ``rst_core_n``, where
  ``s_axis_tready`` shows the apply. Between integrations the core may
  hold ``s_axis_tready`` low while a commit is pending, and this one does,
  so a slow apply there changes no data and is not seen.
- The status check in traffic accepts any state from 24 cycles before the
  ``ADDR`` byte to the reply, and leaves bits 2 and 3 open near dumps and
  swaps, so a snapshot a few cycles off is not caught. ``WORDS`` in
  traffic is held only to ranges.
- To keep the run within the bench's time budget, the ``commit`` part
  checks the settings after ``rst_core_n`` with a dump only at every
  fourth step, and its dumps and the padding in the ``fifo`` part are cut
  short by ``rst_rd_n``.
- The latency assertion leaves unchecked every frame with a dump active
  from its arrival at the slot sequencer to its last slot, a dump cut
  short by ``rst_rd_n`` included, because the interface gives such a frame
  no bound.
- The 16 + N bound has slack in normal traffic. In lockstep seed 7 on the
  RTL of release 1.1, frames with no dump in their window took at most 29
  of the 34 cycles, apart from frame B above. A one-cycle delay of the
  sequencer is therefore seen only for a frame queued behind one that a
  dump delayed. The planted copy fired the assertion in none of the twelve
  bench runs and in none of lockstep seeds 1 to 76 run with the port
  comparison off, and random traffic took a frame past the old window only
  in seed 7 of the usual twelve. The bench caught the copy by its throughput
  (``test=workload``, 19.000 cycles a frame, and ``test=backpressure``),
  and ``test=ring_reset`` stopped on a stimulus complaint. Only
  ``held_close_tb`` reaches the case on purpose.
- The statement allows N + 1 cycles behind the frame ahead for one close
  token between them, not for two. That two close tokens never lie there
  rests on reasoning about the commit path and was not proved. The next
  frame's first beat waits until the second restart's commit is applied,
  and that restart either waits for the close ahead of the delayed frame
  to swap or follows the first restart's commit through the ring, both
  too late for the next frame to queue behind the delayed one. The
  assertion would fail if it happened.
- The Python model leaves out resets, timing and single shadow writes, so
  the reset runs take their expected values from the bench's own model
  only.
- The model learns that a held restart has closed only when the first
  word of the dump that released it leaves ``m_axis``, so status reads
  around that moment are not checked.
- The carry integration of ``test=limits`` judges bits 15:0 of the
  accumulators. An inverted bit of the top byte moves the phase at
  every advance and is left to the other runs. No planted copy of it was
  run.
- The gate-level run is a script of its own and not part of ``signoff``,
  which simulates netlists without delays.
- The clock gates are checked in RTL simulation at zero delay. Whether an
  enable meets its gate's latch in time is left to static timing, and the
  gates' test enable (scan shift) is driven by neither new check.
- ``make lockstep`` reaches some states only rarely. A copy of
  ``stream_out`` without the ``core_up`` term of its gate passes it,
  because a core reset that cuts a dump while the FIFO is empty and
  ``m_axis_tvalid`` is low happens for only 0 to 4 ``clk_rd`` cycles a
  seed. Saturated counters and discarded frames are probably never
  reached there; that was not measured.
- The locked bench still models ``PADDED_WORDS`` as a count that wraps
  (it compares modulo 65,536). It never comes near the count, so it passes
  on release 1.3, but its model is out of date there.
- The saturation bench cuts every dump with the readout stalled, reads
  ``WORDS`` only while the count is still, and never reads it during
  padding or while a change crosses into the core. It runs at one clock
  phase relation.
- Sign-off's mutant draw holds no mutant of the saturation condition that
  only the saturation bench catches. Its value against such mutants rests
  on the four copies made by hand.
- The unit proofs model a reset cycle by cycle. The crossing of the count
  into ``config_xfer``, and the jump to 0 at ``rst_rd_n``, were not proved.
- The wake-up bench has no ``rst_core_n`` or ``rst_ring_n`` after start-up,
  its status reads are judged only in quiet spells or stalls, and its second
  seed changes data and clock phases but not the gap schedule.
- Ten planted enable faults pass both new checks. The reasons above are
  reasoning only.
- At L = 11 a hold of 1 or 2 cycles that falls exactly on a dump slot
  could escape both checks of the back-pressure bench. This is reasoning
  and was not tested.
- The ``dump_ctrl`` proof of release 2.0 starts from every state that both
  copies share, some of which may be unreachable. That is stronger than
  needed. Its clock gates are taken as enables, and the composition
  through ``corr_core`` was not proved.

Release 2.2
-----------

Units changed for power
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 changes four units against release 2.1 (ebd2385) to cut
full-load power (*Karpathos-CORR specification*, section "Clock gating and
idle power"): ``async_fifo`` (one gate per word behind the storage gate),
``phase_bank``, ``frame_buffer`` and ``dump_ctrl`` (data inputs held away
from registers that are not written). ``make equiv-units`` now proves each
of them in the working tree against the same unit at ebd2385, with the
gates taken as enables, by k-induction of depth 8 on smtbmc with z3. Both
copies start from any state with every register pair equal and compare
every output and every register in each step. ``async_fifo`` has two
clocks, so its write and read clocks are gates of one solver clock with
free enables, and every order of their edges is a trace. The guard of the
script now stops when ``rtl/`` differs from ebd2385 in a unit without a
proof, and the older proofs read their revisions from the git history.

===============  ========================  ============  ================================================
proof            method                    result        planted fault, found with a counterexample
===============  ========================  ============  ================================================
async_fifo_21    k-induction, smtbmc z3    proved, 2 s   word gate enabled by the next write pointer
dump_ctrl_21     k-induction, smtbmc z3    proved, 5 s   landing data taken from ``land[2]``
frame_buffer_21  k-induction, smtbmc z3    proved, 1 s   group decoded from ``write_pair[1:0]``
phase_bank_21    k-induction, smtbmc z3    proved, 4 s   isolation by the select of accumulator i ^ 2
===============  ========================  ============  ================================================

All 20 proofs pass and 20 of 20 planted faults are found, in 27 s.
``scan_en`` is held at 0 in the proofs. With it free the four proofs fail,
as expected: it opens every gate, and the new RTL then loads zero where
release 2.1 loaded data, which shift mode never captures. Shift mode is
covered by the scan simulation and sign-off, not by these proofs.

``config_xfer_21`` proves ``config_xfer`` with the status-read repair of
8a8f34d against ebd2385, with ``clk_ring`` and ``clk_core`` as free
enables, under the assumption that no ``status_request`` is taken while
release 2.1 still waits, because the repair changes behaviour there by
design, which is left to the status bench (section "Status bench"). Both
copies start in the reset of both domains, and the reset pins drive
``core_up`` and the domain resets as the top level does and stay low for 8
edges of each clock (*Karpathos-CORR specification*, section "Clocks,
resets and crossings"), because with a free ``core_up`` a toggle can be in
flight while no request waits and the copies then part. In ``make
equiv-units`` on the working tree at 909c2a9 all 21 proofs pass
(``config_xfer_21`` in 1 s, closed by invariants of the status handshake)
and 21 of 21 planted faults are found, one of them a ``config_xfer`` that
takes its acknowledge as home while it differs from the toggle.

``make lockstep`` now runs against ebd2385 (``LOCKSTEP_REV``): LOCKSTEP
PASS on 12 seeds of 250,000 cycles, its log naming the revision. With each
of the four planted faults put into a copy of the RTL in turn, lockstep
against ebd2385 failed on seeds 1 to 4 each time.

With the status-read repair (8a8f34d) ``make lockstep`` against ebd2385
passes again on the same 12 seeds of 250,000 cycles. Its ring traffic
therefore never put a status read behind a cut-off one where the two
releases' snapshots differ, and the repaired case rests on the status
bench and the ``config_xfer`` proof.

The power-up case on the kit's models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's own Verilog models of the flops invert ``RESET_B`` into the
clear input of the primitive ``ihp_dff_r``, whose table clears the output
at the level of that input. The models that Yosys writes from the Liberty
file, which ``scripts/gatesim_extra`` uses by default, clear on an edge
only, and that is why the power-up case of release 2.1 passes from seed1
alone. ``scripts/gatesim_extra --models kit`` (``make gatesim-kit``) runs
the power-up case of each extra bench on the kit's models from the 16
named starts. Verilator needs two changes to run them, both written into
the work folder at run time:

- It leaves the delayed nets of a ``$recrem`` check undriven, so
  ``delayed_RESET_B`` would float in 12 cells. Each is bound to a copy of
  its pin. Every timing limit in the kit's models is zero.
- It runs the clocked rows of a primitive as blocking assignments, so a
  flop that reads another flop on the same clock can take the new value
  in the same edge. The outputs of the 21 flop and latch cells follow
  their state 10 ps later. Without this all 16 wake-up runs failed alike
  (a ring reply 7 cycles after its HOP byte against 8), and a five-flop
  probe raced in Verilator and not in Icarus.

On the synthesized netlist of release 2.2 all 48 runs pass (wake-up,
saturation and back-pressure, 16 starts each, 6,963 s). The final netlist
was not run: its Verilator build with the kit's models grew past 25 GB and
was stopped.

Timed power
~~~~~~~~~~~

Glitch power is outside the zero-delay activity of the power script.
``make metric-power-timed`` (``scripts/metrics/power_timed``) writes an
SDF at the typical corner from the final netlist and the parasitics with
the fill grounded, runs the workload bench on the RTL in Verilator, and
replays its port events on the netlist in Icarus with those delays, the
inputs moved by each clock's mean arrival. It compares ``s_axis_tready``
at every ``clk_core`` edge and every output transfer in order and content,
and takes power from the activity of the released window. Icarus cannot
compile the locked bench, so the cycle of each output word and the bench's
own timing checks are not checked on the timed netlist. The SRAM macros
keep their model's own delays, and wire delays are added to the delay
paths of the cell that each wire reaches.

Status bench
------------

A read of ``STATUS``, ``FRAMES`` or ``WORDS`` asks the core for a snapshot
when its ``ADDR`` byte arrives, and so does a packet of this node that is
cut off after that byte. Every read must return a snapshot taken after its
own ``ADDR`` byte, or ``NOCORE`` with ``DATA`` zero (*Karpathos-CORR
interface*, section "Register ring"). ``tests/status/karpathos_status_tb.sv``
is an extra bench of the sign-off configuration that holds reads behind a
cut-off read to this rule.

Stimulus
~~~~~~~~

Each case sends a three-byte read of ``FRAMES`` with ``HOP`` 0, then 1 to
3 idle ``clk_ring`` cycles, then a full read of ``FRAMES``, so the two
``ADDR`` bytes arrive 4 to 6 cycles apart. One beat with ``tlast`` is
accepted at a chosen ``clk_core`` edge around the ``clk_ring`` edge that
samples the full read's ``ADDR`` byte, and is dropped as a frame of one
beat. The placement counts core edges from that ``ADDR`` edge: -12 is the
twelfth edge before it and +2 the second after it. Before each case
``clk_ring`` is held low once for part of a core period, so that the last
``clk_core`` edge lies 1/8, 3/8, 5/8 or 7/8 of a period before the ``ADDR``
edge. The beat is placed in core cycles, so the cases are the same at
6.6667 ns and at 7.2727 ns. Every case is run first as a read alone,
without the cut-off read, at the same phase and placement.

Checks
~~~~~~

- Every packet leaves ``ring_out`` 8 cycles after it arrived, with ``HOP``
  0xff. The cut-off read leaves as three bytes with ``CMD`` unchanged. The
  full read has ``DONE`` set, ``REFUSED`` clear and ``CMD`` bits 4:0
  unchanged.
- A reply with ``NOCORE`` must have ``DATA`` zero, and a read alone must
  not set ``NOCORE``.
- Without ``NOCORE``, ``DISCARDED_FRAMES`` must be 0 and
  ``DROPPED_FRAMES`` must lie within the window below.
- After each case a read of ``FRAMES`` alone must return the whole count
  without ``NOCORE``.
- ``m_axis_tvalid`` stays low, and both streams are held to the protocol
  checkers.

The case's frame must be counted when it was accepted at edge -16 or
earlier, because the block may finish a dropped frame's phase advances up
to 15 cycles after the early ``tlast``. Behind a cut-off read it must also
be counted when the read alone at the same phase and placement counted it,
since no request reaches the core sooner than a read alone. It must not be
counted when it was accepted after the reply's first ``DATA`` byte left,
9 cycles after the ``ADDR`` edge. Between these bounds either count passes.

Late acknowledge
~~~~~~~~~~~~~~~~

The first flop of a synchronizer may resolve one edge late
(*Karpathos-CORR specification*, section "Clocks, resets and crossings").
In ``test=cut_off_late`` the first flop of the ring side's status
acknowledge synchronizer keeps its old value for one more ``clk_ring`` edge
whenever its input changes. The bench reaches the flop only when it is
built with one of two defines:

=================  ==============================  =======================================================
define             set by                          flop and how it is held
=================  ==============================  =======================================================
``RTL_HIERARCHY``  ``make status-fails``           ``u_config_xfer.u_status_ack_sync.stage[0]``, written
                                                   back once after the edge
``GATE_LEVEL``     ``scripts/gatesim_extra``       ``u_config_xfer.u_status_ack_sync.stage[2]$_DFF_PN0_``,
                                                   whose ``D`` is ``status_ack`` in the netlists, its
                                                   ``Q`` forced over the next edge
=================  ==============================  =======================================================

Sign-off's own runs set neither, because its mutant runs flatten the RTL
and rename it. There ``test=cut_off_late`` prints ``late status
acknowledge left out, built without RTL_HIERARCHY or GATE_LEVEL`` and
repeats ``test=cut_off``. A late run that holds no acknowledge fails.

Runs and results
~~~~~~~~~~~~~~~~

=====================  ============================================================
run                    cases
=====================  ============================================================
``test=cut_off``       placement -12 at the four phases: the reads alone, then
                       ``rst_core_n`` and a commit, then the reads behind a
                       cut-off read with one idle cycle, the first of them
                       from ``DROPPED_FRAMES`` 0
``test=cut_off_late``  the same with the late acknowledge
``test=sweep``         placements -20 to +4 at the four phases, 96 reads alone
                       and 288 behind a cut-off read (1, 2 and 3 idle cycles)
=====================  ============================================================

``make status-fails`` builds the bench with ``RTL_HIERARCHY`` and runs it
at 6.6667 ns. On the working tree at commit 8a8f34d all three runs pass,
and the same build gives the same outcomes at 7.2727 ns:

=====================  ===========  ==============================================================
run                    result       full reads
=====================  ===========  ==============================================================
``test=cut_off``       BENCH PASS   4 of 4 behind a cut-off read count the frame
``test=cut_off_late``  BENCH PASS   4 of 4 behind a cut-off read give ``NOCORE`` with ``DATA``
                                    zero, 22 acknowledges held
``test=sweep``         BENCH PASS   reads alone count the frame up to placement +2 at every phase,
                                    and at each gap 88 of 96 count it (+3 and +4 do not), none
                                    with ``NOCORE``
=====================  ===========  ==============================================================

The three runs take 0.1, 0.1 and 2.1 to 2.4 s. With ``config_xfer`` from the
commit before 8a8f34d both fixed runs fail at all four phases, the late one
with 18 acknowledges held, and the target requires this first line in each:

.. code-block:: text

   BENCH FAIL 18190.5 ns: cut-off read ahead, phase 1/8, beat at edge -12, gap 1: DROPPED_FRAMES 0, expected 1

``make status-fails`` is part of CI. Probe runs of the sweep outside the
configuration, with the same two builds at 6.6667 ns, gave more detail:

===================================  ============================================================
probe                                result
===================================  ============================================================
before the repair                    BENCH FAIL, 88 checks: no read with one idle cycle counts the
                                     frame, and two and three idle cycles pass
before the repair, ``+late_ack``     BENCH FAIL, 176 checks: no read with one or two idle cycles
                                     counts the frame
working RTL, ``+late_ack``           BENCH PASS: all 96 reads with one idle cycle give ``NOCORE``
                                     with ``DATA`` zero, two and three idle cycles as above
===================================  ============================================================

The 8 reads with one idle cycle at placements +3 and +4 miss the frame
before the repair too, but reads alone miss it there as well, so they pass.

``scripts/gatesim_extra --top karpathos_status_tb`` on the synthesized
netlist that the flow in ``build/flow`` wrote from commit 8a8f34d gives
``GATESIM PASS`` with 49 runs (three runs from 16 starts, and the power-up
case). The late runs held the netlist's flop with the same outcomes as on
the RTL. With ``--models kit --power-up-only`` the power-up case passes
from all 16 starts (1,234 s, most of it the build). The final netlist was
not run, because that flow run was still in its ECO. In its clock-tree and
routed databases the flop keeps its name, as a scan flop
(``sg13g2_sdfrbpq_1``) with ``D`` on ``status_ack``.

``make bench`` (``signoff run ... --only lock,design,bench``) gives SIGNOFF
PARTIAL with lock, design and bench passed, but its bench check runs the
locked bench alone and no extra bench. Sign-off's coverage and mutants,
which run the extra benches, were not run with this bench.

Weaknesses
~~~~~~~~~~

- With the acknowledge one edge late, the working RTL answers every read
  4 cycles behind a cut-off read with ``NOCORE``. The interface allows
  this, but such a read returns no data.
- The bound tighter than edge -16 rests on the read alone at the same
  phase taking the quickest path to the core.
- Only ``FRAMES`` is read, and every cut-off read is three bytes long.
  ``STATUS``, ``WORDS`` and cut-off reads of 4 to 6 bytes are not sent.
- In sign-off's own runs the late case is the plain case, and a late flop
  is modelled as a hold, never as a metastable value.
