Karpathos-CORR interface
========================

Karpathos-CORR takes a sample stream of eight stations by four beams over
four fine channels, stops the fringe of each station-beam with a phase
rotator, forms the 36 baselines of each beam and accumulates the complex
products over an integration. At the end of an integration the finished
sums leave on a second stream. A byte-wide register ring loads the phases,
rates and the integration length. This note gives what is seen at the
ports and registers, fully enough to verify the block from.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 150 MHz (6.6667 ns)
   * - ``clk_rd``
     - in
     - 1
     -
     - readout clock, 100 MHz, asynchronous to the others
   * - ``clk_ring``
     - in
     - 1
     -
     - register ring clock, 20 MHz, asynchronous to the others
   * - ``rst_core_n``, ``rst_rd_n``, ``rst_ring_n``
     - in
     - 1 each
     - asynchronous
     - active-low resets, one per clock domain
   * - ``s_axis_tdata``
     - in
     - 32
     - clk_core
     - two samples per beat
   * - ``s_axis_tuser``
     - in
     - 2
     - clk_core
     - fine channel of the frame
   * - ``s_axis_tlast``
     - in
     - 1
     - clk_core
     - last beat of a frame
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1 each
     - clk_core
     - input handshake
   * - ``m_axis_tdata``
     - out
     - 32
     - clk_rd
     - one accumulated word per beat
   * - ``m_axis_tlast``
     - out
     - 1
     - clk_rd
     - last word of a dump
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1 each
     - clk_rd
     - output handshake
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - clk_ring
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - clk_ring
     - ring bytes to the next node
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static / scan clock
     - both 0 in functional mode, both 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - scan clock
     - scan chains (stitched in the layout; ``scan_out`` is 0 in the RTL)

Both streams follow the AXI4-Stream rules: a transfer happens on a rising
clock edge with ``tvalid`` and ``tready`` both high, and once ``tvalid``
is high, it and the data stay unchanged until that transfer. All outputs
are driven from registers.

``clk_core`` may run at 137.5 to 150 MHz, and ``clk_rd`` and ``clk_ring``
at their rated frequencies or below. Counts in cycles stay the same. A dump
then takes 576 ``clk_rd`` cycles, and each reset is held for 8 cycles of
the slowest clock that it clears.

Input stream
------------

A frame is 16 beats. Beat ``b`` (0 to 15) carries sample ``2b`` in bits
15:0 and sample ``2b+1`` in bits 31:16. Each sample has its 8-bit real
part in the low byte and its 8-bit imaginary part in the high byte, both
two's complement. Sample ``s`` belongs to station ``s % 8`` of beam
``s / 8``. ``s_axis_tuser`` holds the fine channel, and ``s_axis_tlast``
marks beat 15.

A frame is well formed when it has exactly 16 beats, ``tlast`` is set on
the 16th and only there, and ``tuser`` is the same on all 16. Any other
frame is dropped: its products are not accumulated and it adds one to
``DROPPED_FRAMES``. A frame ends at the beat that carries ``tlast``, so
a frame of 20 beats is dropped and its beats 16 to 19 are accepted and
ignored. Every frame, well formed or dropped, advances each of the 32
phase accumulators exactly once. After an early ``tlast`` the block
completes the phase advances of the missing beats with ``s_axis_tready``
low, for at most 15 cycles.

``s_axis_tready`` is low:

- while the core domain is in reset, and until the first commit after it
  (the settings are invalid after ``rst_core_n``);
- while both halves of the frame buffer hold frames that are still
  waiting for or in their product slots;
- at an integration boundary, until the last frame's phase advances are
  written and a pending commit has been applied;
- after an early ``tlast``, as above;
- at LANES = 6, before the first beat of a frame, until the last frame
  ahead of it that takes product slots has started them (dropped and
  discarded frames take none).

At full rate the block accepts one frame every 18 ``clk_core`` cycles, so
the input is held for 2 cycles a frame. Each dump of a finished
integration takes 72 more cycles from the input stream. The bench
figures ``frame_cycles`` and ``dump_slots`` measure these two numbers.

Processing
----------

Rotation
~~~~~~~~

Each station-beam ``i = 8 * beam + station`` has a 24-bit phase
``PHASE[i]`` and a 16-bit signed rate ``RATE[i]``. A sample ``x`` of
station-beam ``i`` is rotated with ``p = PHASE[i][23:16]``, the phase in
units of 1/256 of a turn, read before that frame's advance. The phasor
comes from a 64-entry quarter-wave table
``Q[k] = round(127 * sin(2 * pi * (k + 0.5) / 256))``:

.. code-block:: text

   Q[0..63] =   2   5   8  11  14  17  20  23  26  29  32  35  38  41  44  47
               50  53  56  58  61  64  67  69  72  74  77  79  82  84  86  89
               91  93  95  97  99 101 103 105 106 108 110 111 113 114 115 117
              118 119 120 121 122 123 124 124 125 125 126 126 127 127 127 127

With ``q = p[7:6]`` and ``k = p[5:0]``:

.. list-table::
   :header-rows: 1

   * - q
     - cos
     - sin
   * - 0
     - ``Q[63-k]``
     - ``Q[k]``
   * - 1
     - ``-Q[k]``
     - ``Q[63-k]``
   * - 2
     - ``-Q[63-k]``
     - ``-Q[k]``
   * - 3
     - ``Q[k]``
     - ``-Q[63-k]``

The rotated sample is ``x * exp(-j * theta)``:

.. code-block:: text

   yr = xr * cos + xi * sin
   yi = xi * cos - xr * sin
   r4 = clamp((yr + 1024) >>> 11, -7, 7)
   i4 = clamp((yi + 1024) >>> 11, -7, 7)

``>>>`` is an arithmetic shift, so the rounding is half up. The rotated
samples are symmetric 4-bit values from -7 to 7.

After the frame, each phase accumulator advances once:
``PHASE[i] = (PHASE[i] + sign_extend(RATE[i])) mod 2**24``.

Baselines and products
~~~~~~~~~~~~~~~~~~~~~~

Each beam has 36 baselines, one for each station pair ``(a, b)`` with
``a <= b``. They are numbered in order ``(0,0), (0,1) ... (0,7), (1,1),
(1,2) ... (7,7)``, so ``index = 8a - a(a-1)/2 + (b - a)``. The product of
baseline ``(a, b)`` is ``x_a * conj(x_b)`` of the rotated samples:

.. code-block:: text

   re = ar * br + ai * bi
   im = ai * br - ar * bi

Both lie within -98 to 98. Autocorrelations (``a = b``) give a zero
imaginary part.

Accumulation
~~~~~~~~~~~~

For each channel, the products of the well-formed frames of an
integration are summed as 16-bit two's complement numbers, which cannot
overflow within 256 frames. Of one channel at most 256 frames are
accumulated in one integration. Further well-formed frames of that
channel are discarded, add one each to ``DISCARDED_FRAMES``, and still
count towards the integration's length. A channel that received no frame
in an integration dumps zeros.

Latency
~~~~~~~

A frame takes N = 144/LANES product slots, 18 at LANES = 8. Its last
accumulator write comes at most 16 + N ``clk_core`` cycles (34) after the
handshake of its last beat when no dump is in progress for it, which
means:

- no dump is active (``STATUS`` bit 2) in any cycle from its last beat to
  its last accumulator write, and
- no frame that a dump delayed is ahead of it.

A frame that a dump delayed is one with a dump active in some cycle from
the arrival of the frame at the slot sequencer, 4 cycles after its last
beat, to its last product slot, 4 cycles before its last write. A dump cut
short by ``rst_rd_n`` counts as well.

A frame queues behind a frame that a dump delayed when its last beat is
accepted before that frame has issued its last product slot. If no dump is
in progress in its own window, it starts its slots directly after that
frame, and its last accumulator write comes at the later of:

- N cycles after the last accumulator write of the frame ahead, or N + 1
  when the close of a waiting restart lies between the two, since the
  close takes one cycle of the slot sequencer;
- 16 + N cycles after its own last beat.

The bound excludes a dump in progress because dump slots, and a half swap
that waits for a dump, stall the slot sequencer. Frames leave the
sequencer in the order in which they arrived, so such a stall can reach
the frame queued behind the delayed one after the dump has ended. That
frame loses no cycle of its own.

A frame with a dump in its own window has no latency bound. A dump lasts
as long as ``clk_rd`` and ``m_axis_tready`` make it, and its cost to the
input stream is bounded by the throughput figures ``frame_cycles`` and
``dump_slots`` given under "Input stream".

Integrations and settings
-------------------------

The integration length ``L`` (1 to 256) comes from ``LENGTH``. An
integration opens with the first beat accepted while none is open. It
closes:

- when its ``4 * L``-th well-formed frame (discarded ones included) has
  been accepted; dropped frames are not counted; or
- when a commit with restart is taken: at the end of the frame in
  progress, or at once if no frame is in progress.

Closed integrations wait for their dumps in order. A restart that would
make a third closed integration wait is held until the earliest of them
has started its dump. This needs two restarts within one dump, of
integrations that kept at most one frame each.

When an integration closes, its sums are dumped once its last frame's
products are written. No further frame is needed for that. If the dump
of the previous integration is still running, the next integration's
frames wait in the frame buffer and then at the input. At the rated clocks
a dump takes 864 ``clk_core`` cycles with ``m_axis_tready`` high, and an
integration of ``L`` frames per channel takes ``4 * L * 18`` cycles at full
rate plus 72 dump slots, so integrations shorter than 11 frames per channel
hold the input stream. At L = 11 both come to 864 cycles. With ``clk_core``
at 137.5 MHz a dump takes 792 cycles and the threshold is 10 frames per
channel.

Ring writes go to shadow registers, which the core does not use. A write
of ``CONTROL`` with ``COMMIT`` set makes the commit pending. It is
applied:

- at once when no integration is open (after ``rst_core_n``, between
  integrations, or when the stream is idle after a close);
- otherwise at the close of the open integration (with ``RESTART`` also
  set, the open integration closes at the next frame boundary).

Applying a commit copies every shadow ``PHASE``, ``RATE`` and ``LENGTH``
to the active settings in one cycle, makes the settings valid and ends
the pending state. Every frame of one integration is therefore rotated
with one set of settings. At a boundary the copy happens after the
closing frame's last phase advance has been written and before the first
beat of the next frame is accepted, so no advance of the old frame lands
on a new phase.

While a commit is pending, ring writes to ``PHASE``, ``RATE``,
``LENGTH`` and a second ``COMMIT`` are refused. A refused write changes
nothing, returns with ``REFUSED`` set, and sets the sticky ``REFUSED``
bit of ``CONTROL``. Other writes, such as clearing ``REFUSED``, are
carried out.

Only a reset withdraws a pending commit: ``rst_ring_n``, which also clears
the shadow registers, or ``rst_core_n``. To close an integration whose
stream has stopped while a plain commit waits, reset the ring, load the
shadow registers again and commit with ``RESTART``.

Dump
----

A dump is 576 words on ``m_axis``, ``{imag[15:0], real[15:0]}``, with
``tlast`` on the last. Word ``n`` (0 to 575) holds:

.. code-block:: text

   channel  = n / 144
   slot     = (n % 144) / 8
   bank     = n % 8
   beam     = bank / 2
   baseline = 18 * (bank % 2) + slot

Dumps leave in the order in which their integrations closed. The readout
holds each word until its handshake. The read side drains at up to one
word per ``clk_rd`` cycle, so a dump with ``m_axis_tready`` high takes 576
``clk_rd`` cycles, 5.76 us at 100 MHz.

Register ring
-------------

Packets
~~~~~~~

A packet is seven bytes on consecutive ``clk_ring`` cycles with
``ring_in_valid`` high, after at least one cycle with it low:

.. list-table::
   :header-rows: 1

   * - byte
     - field
     - meaning
   * - 0
     - ``HOP``
     - hops to the target node
   * - 1
     - ``CMD``
     - bit 0 ``WRITE`` (1 write, 0 read), bits 4:1 pass unchanged,
       bit 5 ``NOCORE``, bit 6 ``REFUSED``, bit 7 ``DONE``, written by the
       target over what the packet carried
   * - 2
     - ``ADDR``
     - register address
   * - 3 to 6
     - ``DATA``
     - 32 bits, least significant byte first

Every byte leaves on ``ring_out`` exactly 8 ``clk_ring`` cycles after it
arrived, with ``ring_out_valid`` following ``ring_in_valid`` in the same
way. The node forwards ``HOP - 1`` (modulo 256) for every packet and
executes the packet that arrives with ``HOP = 0``. It sets ``DONE`` in
that packet, executes a write, and replaces the data of a read with the
register's value. A write takes effect on the second ``clk_ring`` edge
after the one that samples its seventh byte, as its ``HOP`` byte leaves.
A ``COMMIT`` then reaches the core through a three-flop synchronizer.
Bytes after the seventh are forwarded unchanged. A
packet that ends before its seventh byte is forwarded with ``HOP``
decremented and is not executed.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00 + i
     - ``PHASE[i]``
     - shadow, read/write
     - 23:0 phase, i = 8 * beam + station
   * - 0x20 + i
     - ``RATE[i]``
     - shadow, read/write
     - 15:0 signed rate
   * - 0x40
     - ``LENGTH``
     - shadow, read/write
     - 7:0 ``L - 1``
   * - 0x41
     - ``CONTROL``
     - read/write
     - write: bit 0 ``COMMIT``, bit 1 ``RESTART`` (with ``COMMIT``),
       bit 2 clears ``REFUSED``; read: bit 0 ``PENDING``, bit 1 the
       pending commit's ``RESTART`` (0 with nothing pending), bit 2
       ``REFUSED``
   * - 0x42
     - ``STATUS``
     - read, core snapshot
     - bit 0 settings valid, bit 1 integration open, bit 2 dump active,
       bit 3 SRAM half for the next products (0 after ``rst_core_n``,
       toggled at every swap); 31:16 integrations closed since
       ``rst_core_n`` (wraps)
   * - 0x43
     - ``FRAMES``
     - read, core snapshot
     - 15:0 ``DROPPED_FRAMES``, 31:16 ``DISCARDED_FRAMES``
   * - 0x44
     - ``WORDS``
     - read, core snapshot
     - 15:0 ``DROPPED_WORDS``, 31:16 ``PADDED_WORDS``

Register bits not listed read as 0, and writes to them are ignored. Reads
of unused addresses return 0 with ``DONE`` set; writes to them and to
the read-only registers change nothing. Every shadow register resets to
0. All four event counters (``DROPPED_FRAMES``, ``DISCARDED_FRAMES``,
``DROPPED_WORDS`` and ``PADDED_WORDS``) saturate at 65535. The first
three clear with ``rst_core_n``. ``PADDED_WORDS`` is counted on the read
side and clears with ``rst_rd_n`` alone. Up to release 1.2 it wrapped, so
65,536 padded words read as none. From release 1.3 it saturates like the
other three, so that software can treat the four counters alike.

A read of ``STATUS``, ``FRAMES`` or ``WORDS`` asks the core for a
snapshot of all three when its ``ADDR`` byte arrives. The snapshot is
taken in ``clk_core`` after that byte and returns within the node's
8-cycle latency, unless the read meets an older request still in flight
(see "Where requests meet"). The reply has ``NOCORE`` set and ``DATA``
zero if ``rst_core_n`` is low at any ``clk_ring`` edge from the packet's
first byte to its sixth, or if no snapshot has arrived before its ``HOP``
byte leaves. A core reset that starts later leaves the snapshot in the
reply. A status read always gets its reply 8 cycles after it arrived,
whatever the stream and the core are doing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - dump read and product slot on one bank
     - the dump slot goes first; all lanes wait one cycle, so every bank
       loses one product slot per dump slot
   * - product read and write of one SRAM word
     - cannot meet: a word is read once per frame and written 2 cycles
       after its read; an RTL assertion checks it
   * - write of ``PHASE``, ``RATE`` or ``LENGTH`` while a commit is
       pending
     - refused, ``REFUSED`` in the reply and in ``CONTROL``
   * - ``COMMIT`` while a commit is pending
     - refused in the same way; the first commit stands
   * - commit at an integration boundary
     - applied between the closing frame's last phase advance and the
       next frame's first beat
   * - commit with no integration open
     - applied at once, within 8 ``clk_core`` cycles of reaching the core
   * - commit and the first beat of a frame in one cycle, no integration
       open
     - the beat is accepted and opens an integration; the commit waits
       for its close
   * - close while the previous dump runs
     - the swap waits for the dump to end; frames wait behind it
   * - status read while idle
     - answered after the node latency of 8 ``clk_ring`` cycles
   * - status read during or across a core reset
     - answered at the same time. The reply has ``NOCORE`` set and
       ``DATA`` zero if ``rst_core_n`` is low at any ``clk_ring`` edge
       from the packet's first byte to its sixth, or if no snapshot has
       arrived before its ``HOP`` byte leaves. A core reset that starts
       later leaves the snapshot in the reply.
   * - status read right behind a status read cut off after its ``ADDR``
       byte (two ``ADDR`` bytes 4 ``clk_ring`` cycles apart)
     - if the older request's acknowledge has not yet returned, the read
       waits for it and then asks for a snapshot of its own. The older
       snapshot is not used. The reply carries a snapshot taken after the
       read's own ``ADDR`` byte, or ``NOCORE`` and zero data if that
       snapshot has not arrived before its ``HOP`` byte leaves.
   * - two packets
     - executed in arrival order; a packet is one transaction

Resets
------

Each reset is asserted asynchronously and released through a
synchronizer in its own domain, 2 cycles of its clock after the pin
rises. A domain that another domain's crossing touches samples that
reset through two flops of its own clock and applies it as a synchronous
clear. The clocks run during every reset. Edges in this section are
counted for a pin that meets the synchronizer's setup or recovery time.
A pin that changes close to an edge can be seen one edge later.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
   * - ``rst_core_n``
     - Clears the core: no integration is open, the settings are
       invalid, the frame buffer, counters and FIFO write side are
       empty, and ``s_axis_tready`` is low until the first commit.
       The SRAM contents are not cleared; the first frame of each
       channel overwrites its words. A pending commit is cancelled and
       ``PENDING`` clears. A ``COMMIT`` whose seventh byte comes before
       the first ``clk_ring`` edge after ``rst_core_n`` rises is
       cancelled as well. Its reply has ``DONE`` without ``REFUSED``.
       The read side discards the FIFO's words; if a dump was in
       progress on ``m_axis`` it is closed with zero words up to word
       576 and ``tlast``, each held until its handshake, and counted in
       ``PADDED_WORDS``, which holds at 65535 and keeps its value
       through ``rst_core_n``. A dump is in progress on ``m_axis`` from
       the time its first word is on the port until its last word is.
       The read side takes the reset 2 ``clk_rd`` cycles after the pin
       falls, so it can still load the next dump's first word, and that
       dump is then padded. A dump with no word on the port is
       discarded with the FIFO.
   * - ``rst_rd_n``
     - Clears the read side: ``m_axis_tvalid`` low, FIFO empty.
       A dump in progress ends in the core, and its words not yet
       written into the FIFO are counted in ``DROPPED_WORDS``; the
       words that were already in the FIFO or the output register
       (at most 17) are lost uncounted. A dump that would start while
       ``rst_rd_n`` is asserted is dropped whole and counted.
   * - ``rst_ring_n``
     - Returns the shadow registers, ``CONTROL`` and the node's
       pipeline to reset; ``ring_out_valid`` is low. Packets in flight
       are lost. A pending commit is cancelled in the core; the active
       phases, rates and length stay, and the integration goes on. If
       the reset comes after a restart has closed the integration but
       before its settings are copied, the integration stays closed and
       the next one opens with the old settings.

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready``, ``m_axis_tvalid`` and ``ring_out_valid`` are low.
The ring node ignores ``ring_in`` until its reset synchronizer has
released it, 2 ``clk_ring`` cycles after ``rst_ring_n`` rises. A
controller starts a packet with its first byte sampled on the third
rising ``clk_ring`` edge after ``rst_ring_n`` rises, or later.

Each reset must be held low for at least 8 cycles of the slowest clock
that it clears. At the rated clocks that is:

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_core_n``
     - core, far ends in ring and readout
     - 400 ns
   * - ``rst_ring_n``
     - ring, far end in core
     - 400 ns
   * - ``rst_rd_n``
     - readout, far end in core
     - 80 ns

Scan
----

In scan shift (``test_mode = 1``, ``scan_en = 1``) all three clock ports
carry the 25 MHz scan clock. ``test_mode`` makes the reset pins drive
every register's reset directly, past the synchronizers, and
``scan_en`` opens every clock gate. Chains never mix clock domains:
``scan_in[7:0]`` to ``scan_out[7:0]`` are on ``clk_core``,
``scan_in[10:8]`` to ``scan_out[10:8]`` on ``clk_ring`` and
``scan_in[11]`` to ``scan_out[11]`` on ``clk_rd``.
