Karpathos-CORR specification
============================

Karpathos-CORR is one slice of a radio-array correlator. It takes a 32-bit
AXI4-Stream of eight stations by four beams over four fine channels, removes
the fringe rate of each station-beam with a phase rotator, forms the 36
baselines of each beam (autocorrelations included) and accumulates the
complex products in eight two-port SRAM banks. At the end of an integration
the banks swap halves, and the finished half drains through an asynchronous
FIFO to a second stream. A byte-wide register ring loads the phases, the
rates and the integration length. What is seen at the ports and registers is
specified in *Karpathos-CORR interface*. This note gives the structure, the
sizes and the budgets behind it.

The block is one flat level, ``karpathos_corr``, in IHP SG13G2. It holds
about 31,000 standard cells (estimate) and eight
RM_IHPSG13_2P_256x32_c2_bm_bist macros. The core clock runs at 150 MHz,
the readout clock at 100 MHz and the ring clock at 20 MHz, all three
asynchronous. Release 2.0 is this speed grade, a new layout of release 1.3's
function on the same footprint and pins. Releases 1.0 to 1.3 ran the core
at 137.5 MHz. The 16 SRAM clock pins are clocked early on a planned skew
schedule. We close the block from RTL to GDS in the functional mode
(``func``) and the scan shift mode (``shift``).

Targets
-------

The limits below are the specification's. Sign-off judges timing, port
budgets, layout and IR drop. Project scripts measure insertion delay, skew,
the schedule, the hold-buffer share, the idle power ratio and the floorplan
and scan rules.

=========================  ==============================================================
item                       target
=========================  ==============================================================
clocks in ``func``         ``clk_core`` 6.6667 ns (150 MHz), ``clk_rd`` 10 ns (100 MHz),
                           ``clk_ring`` 50 ns (20 MHz), asynchronous to each other. In
                           use ``clk_core`` may run at 137.5 to 150 MHz and the other
                           two at these rates or below, with the same counts in cycles
clocks in ``shift``        the 25 MHz scan clock (40 ns) on all three clock ports, under
                           the same names
modes                      ``func`` with ``test_mode`` = 0 and ``scan_en`` = 0, ``shift``
                           with both at 1
corners                    setup at slow_1p08V_125C, hold at slow_1p08V_125C and
                           fast_1p32V_m40C, power and IR drop at typ_1p20V_25C
uncertainty                setup 3% of the period (0.2000 ns, 0.30 ns and 1.5 ns in
                           ``func``, 1.2 ns in ``shift``), hold 0.05 ns
on-chip variation          5% early and late derate on cells and nets
port budgets in ``func``   ``s_axis_*`` 2.9 ns in and out, ``m_axis_*`` 5.0 ns, ``ring_*``
                           20 ns, other ports 2.9 ns, counted from the mean clock arrival
                           at the registers
port budgets in ``shift``  10 ns in and out on all ports
drivers and loads          sg13g2_buf_8 on the clock ports and sg13g2_buf_4 on the other
                           inputs, 50 fF on the ``m_axis_*`` outputs and 10 fF on the
                           others
clock crossings and        ``set_max_delay -ignore_clock_latency`` of at most 6.0 ns in
reset pins                 both modes with ``set_false_path -hold``, and no clock groups
insertion delay            at most 2.7 ns per clock
skew outside the schedule  at most 0.6 ns
scheduled offsets          each within 150 ps of its planned value, none larger than 1.5 ns
hold buffers               under 8% of the standard-cell area
idle power                 standard-cell power with the stream idle and the ring quiet at
                           most 15% of full load
outline                    rectangle, 1.6:1, wide east-west, 53% starting utilization
layers                     signals on Metal1 to Metal5, grid on Metal5 and TopMetal1,
                           TopMetal2 left to the chip
static IR drop             within 3% per rail
throughput                 at most 18 cycles a frame and 72 dump slots a dump (bench
                           figures ``frame_cycles`` and ``dump_slots``)
latency                    last accumulator write at most 16 + N cycles after the frame's
                           last beat, N = 144/LANES, with no dump in progress
size                       synthesized netlist at most 1.5 times the planned 62,000 cells
                           (sign-off size check)
=========================  ==============================================================

Units and pipeline
------------------

All units run on ``clk_core`` except the readout and the ring side. The cell
counts are estimates from the unit contents.

=====================  =====  =====  =======================================================
module                 clock  cells  contents
=====================  =====  =====  =======================================================
``stream_in``          core   300    beat register, beat counter, frame checks, registered
                                     ``tready``
``phase_bank``         core   4,500  32 phase accumulators (24-bit phase, 16-bit rate) in
                                     flops, two adders serving all 32
``rotator`` x2         core   3,000  phasor lookup (64-entry quarter-wave table, 8 phase
                                     bits), 8x8 complex multiply, round and saturate to
                                     symmetric 4-bit
``frame_buffer``       core   1,300  two halves of 32 x 8 bits (ping-pong)
``operand_xbar``       core   2,600  one station pair per lane per slot, from a constant
                                     schedule table built from LANES
``cmac_lane`` x LANES  core   2,000  x_i * conj(x_j), 8-bit real and imaginary results,
                                     250 cells a lane
``result_xbar``        core   600    steers each product to its bank, one write per bank
                                     per cycle
``acc_bank`` x8        core   3,200  SRAM wrapper, read-data register, two 16-bit adders,
                                     write port, first-frame overwrite, 400 cells a bank
``corr_ctrl``          core   800    slot schedule, integration count, half swap, dump
                                     slot insertion
``dump_ctrl``          core   1,300  dump address sequence, 8-word dump buffer and a
                                     3-word output queue,
                                     per-channel written flags
``async_fifo``         both   1,800  16 x 32 flops written on ``clk_core``, Gray pointers
``stream_out``         rd     150    ``m_axis`` registers, padding of a cut dump
ring side              ring   4,200  ring pipeline, shadow phases and rates, commit and
                                     status handshakes (``ring_node``, ``config_regs``,
                                     ``config_xfer``)
=====================  =====  =====  =======================================================

The SRAM, the clock gate (sg13g2_slgcp_1) and the synchronizers sit behind
the wrappers ``sram_2p_256x32``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``. The flops number about 5,500. Of these 1,280 hold the active
phase state, 1,280 the shadow settings, 512 the frame buffer, 512 the FIFO,
256 the read data and 256 the dump buffer.

The table adds up to about 26,000 cells at LANES = 8. A lane is only a few
hundred cells, so LANES can lower the count but cannot raise it to 31,000.
We count cells at the first synthesis without the buffers that ABC inserts,
module by module against this table, and set LANES within 6 to 8 nearest
31,000. The planned size is then corrected to the measured count, with no
padding and no cut in function. LANES = 7 is excluded because 144/7 is not a
whole number of slots, and 21 slots would be 2% slower than required. The
measured count is recorded in the section "First synthesis" once it has been
run. The sign-off size check reads the synthesized netlist as written, with
its buffers, and allows 1.5 times the 62,000 cells planned in the limits.

A frame carries 4 beams x 36 baselines = 144 products. With LANES lanes a
frame takes N = 144/LANES product slots (18 at LANES = 8). The two
phase adders advance two accumulators a cycle, so the 32 advances of a frame
take its 16 beats. Each accumulator advances in the cycle after its sample
is rotated. The pipeline in ``clk_core`` cycles, counted from the handshake
of a frame's last beat, is:

==============  ===========================================================================
cycles          stage
==============  ===========================================================================
5               beat register, phase select, phasor lookup, complex multiply in two
                halves, round and saturate, frame buffer write
at most N - 15  wait behind the previous frame in the ping-pong buffer
3               operand select, lane multiply, transport to the bank channel
2               SRAM read (port B), read-data register and add, SRAM write (port A)
N               product slots
==============  ===========================================================================

A frame's beats go into the half of the frame buffer that the frame two
ahead used. That half is free once the previous frame starts its slots, and
the last beat comes at least 15 cycles after beat 0. Its slots therefore
start at most N - 15 cycles after its last beat, plus the 5 front-end
cycles. The RTL splits the rotator's multiply over two cycles to meet the
period, one cycle more than the first estimate of 4. Adding the stages one after the other gives an upper bound on the
time to the last accumulator write.

.. code-block:: text

   latency <= 5 + (N - 15) + 3 + 2 + N = 2N - 5,   bound 16 + N
   LANES = 8:  N = 18, latency <= 31 cycles, bound 34, margin 3
   LANES = 6:  N = 24, latency <= 43 cycles, bound 40, fails by 3

The bound is loose: the frame buffer releases a half 7 slots before its
frame ends, and the longest latency measured in simulation at LANES = 8
is 29 cycles (``make lockstep``), for frames that no dump delayed.

At LANES = 6, ``s_axis_tready`` is therefore held before a frame's first beat
until the last frame ahead of it that takes product slots has started them.
With no swap wait or dump slot between them, the first beat is then at most
26 cycles ahead of its first slot. The last beat follows the
first by at least 15 cycles, so the first slot comes at most 11 cycles after
the last beat and the last write at most 11 + 5 + 24 = 40 cycles after it.
An RTL assertion checks the bound of 16 + N cycles on each frame in all
bench runs. A frame queued behind a frame that a dump delayed has the
bound given in *Karpathos-CORR interface*, section "Latency".

Throughput
----------

At LANES = 8 a frame takes 18 slots and delivers 16 beats, so the input is
held for 2 cycles a frame and the sustained rate is one frame per 18 cycles.
A dump reads 576 words, one from each of the eight banks in a dump slot, so
it takes 576 / 8 = 72 dump slots. In a dump slot all lanes stall for one
cycle, and each bank loses one product slot to the dump read.

The FIFO drains at one word per ``clk_rd`` cycle, so a dump takes 576 x 10
ns = 5.76 us, which is 864 ``clk_core`` cycles at 150 MHz. An integration of
L frames per channel lasts 4L x 18 cycles plus the 72 dump slots of the
previous dump. The next half swap waits for that dump, so the input is not
held when

.. code-block:: text

   4L x 18 + 72 >= 864,   so 72 L >= 792,   so L >= 11

Integrations shorter than 11 frames per channel therefore back-pressure the
input stream. At L = 11 both sides equal 864. With the core at 137.5 MHz a
dump is 792 cycles and the threshold 10 frames per channel.

The swap waits only until the last dump slot of the previous dump has read
the banks, and that slot comes about 24 words (16 in the FIFO and 8 in the
dump buffer) ahead of the last word on ``m_axis``. That is 240 ns, or 36
``clk_core`` cycles. The three-flop pointer synchronizers take back about 7
of them, which leaves about 29 cycles of margin at L = 11 (estimate). At
L = 10 the integration is 72 cycles short. The threshold assumes that
``m_axis_tready`` stays high. A slower readout stretches the dumps and
raises it.

``test=backpressure`` of the top-level testbench checks L = 10
against L = 9 with the 137.5 MHz figure, and sign-off runs it at the
bench's default period of 7.2727 ns. One run of it at
``+period_ns=6.6667`` failed as the derivation above predicts, with L = 10
held by the dumps:

.. code-block:: text

   BENCH FAIL 248819.8 ns: L = 10 takes 862.2 cycles per integration, 792 expected with no hold

L = 9 took 862.0 cycles in the same run. The threshold at 150 MHz has a
bench of its own, ``tests/backpressure``, which expects L = 11 to run with
no hold and L = 10 to be held near 864 cycles per integration. At
6.6667 ns it measures 864.00 cycles per integration at L = 11 with no hold
(longest input wait 4 cycles) and 864.00 at L = 10, held by the dumps
(longest wait 82 cycles), as recorded in *Karpathos-CORR verification*,
section "Back-pressure bench".

Memories
--------

Each ``acc_bank`` wraps one RM_IHPSG13_2P_256x32_c2_bm_bist. Port B reads
and port A writes, both on ``clk_core``. A_BM is tied to all ones, A_DLY and
B_DLY to 1 as the datasheet requires, and BIST_EN to 0. The banks map onto
beams and baselines as follows.

======  ====  =================  ===========================
bank k  beam  baselines          position
======  ====  =================  ===========================
0, 1    0     0 to 17, 18 to 35  row 0, west and east column
2, 3    1     0 to 17, 18 to 35  row 1, west and east column
4, 5    2     0 to 17, 18 to 35  row 2, west and east column
6, 7    3     0 to 17, 18 to 35  row 3, west and east column
======  ====  =================  ===========================

The word address is {ping-pong half, channel[1:0], slot[4:0]}. Of the 256
words, 2 x 4 x 18 = 144 are used. With LANES = 8, lane l works for bank l in
each slot. With fewer lanes, the schedule table rotates the lanes over the
banks so that no bank gets two writes in one cycle.

The accumulate reads the word in cycle 0, registers the read data and adds
the product in cycle 1, and writes the sum at the next edge. The first frame
of each channel in an integration writes its product without the add, so no
clearing pass is needed. A clearing pass would cost 72 extra writes per bank
per integration. A channel that received no frame in an integration dumps
zeros, which its written flag selects. Well-formed frames beyond 256 for one
channel in one integration are discarded and counted.

There is no read-after-write bypass. A word {h, c, s} is read in slot s of a
frame of channel c and written 2 cycles later. The next read of the same
word is in slot s of the next frame of that channel, at least N = 18 cycles
later. Dump slots only lengthen that distance, and dump reads address the
other half. A bypass would put a comparator and a multiplexer on the
one-cycle add path for a case that cannot occur. The macro has no conflict
handling between its ports, so an RTL assertion checks that no read meets a
pending write.

Sums are 16-bit two's complement. A product has real and imaginary parts of
at most 7 x 7 + 7 x 7 = 98 in magnitude, so 256 frames give at most 256 x 98
= 25,088, below 32,767. The word holds {imag[15:0], real[15:0]}.

Clocks, resets and crossings
----------------------------

The three clocks are asynchronous. Each crossing is bounded by
``set_max_delay -ignore_clock_latency`` of 6.0 ns with ``set_false_path
-hold``, in both modes. The bound must stay below one period of the fastest
clock, 6.6667 ns of ``clk_core``, so that two changes of a Gray pointer
launched one core cycle apart arrive in the order in which they left.
Qualified data has at least two periods of the receiving clock (13.3 ns in
the core, 20 ns in readout) before its qualifier has passed the
synchronizer, well above the 6.0 ns of its own path.

The 7.0 ns bound of releases 1.0 to 1.3 is longer than the 150 MHz core
period, so two Gray changes one core cycle apart could arrive in reverse
order, and every bound was derived again from 6.6667 ns (finding S3 in
*Design review*). The reset pins are asynchronous too and take the same
6.0 ns bound in both modes. In ``func`` they reach only the reset
synchronizers and the far domains' two-flop samplers, so they are bounded
like a crossing. In ``shift`` the path is longer, as the section "Scan"
describes. The flow's own constraints bound every crossing and the reset
pins at 5.5 ns and keep 0.5 ns of each bound back for what extraction adds.

=====================================  ===============  ===================================
crossing                               from, to         scheme
=====================================  ===============  ===================================
FIFO write pointer (Gray, 5 bits)      core, rd         three-flop synchronizer
FIFO read pointer (Gray, 5 bits)       rd, core         three-flop synchronizer
FIFO words (16 x 32)                   core, rd         qualified by the synchronized write
                                                        pointer
commit request (toggle)                ring, core       three-flop synchronizer
shadow phases, rates, length, restart  ring, core       qualified by the request, held
                                                        stable until the acknowledge
commit acknowledge (toggle)            core, ring       three-flop synchronizer
status request (toggle)                ring, core       three-flop synchronizer
status acknowledge (toggle)            core, ring       three-flop synchronizer
status snapshot (84 bits)              core, ring       qualified by the status acknowledge
``PADDED_WORDS`` (Gray, 16 bits)       rd, core         three-flop synchronizer, then part
                                                        of the snapshot
``rst_core_n``                         pin, ring, rd    two-flop synchronizer, applied as a
                                                        synchronous clear
``rst_ring_n``, ``rst_rd_n``           pin, core        two-flop synchronizer, applied as a
                                                        synchronous clear
each reset pin                         pin, own domain  reset synchronizer, asserted
                                                        asynchronously, released after two
                                                        edges
=====================================  ===============  ===================================

A status read sends a toggle to ``clk_core`` as its ``ADDR`` byte arrives.
The core takes the snapshot and toggles the acknowledge back, and the ring
copies the snapshot when the acknowledge has returned. A packet cut off
after its ``ADDR`` byte can put two ``ADDR`` bytes 4 ``clk_ring`` cycles
apart, so a request can arrive while a toggle is still in flight. It then
waits until that acknowledge has returned and sends a toggle of its own,
and the snapshot that the older toggle brought back is not used. The reply
therefore carries a snapshot taken after its own ``ADDR`` byte, or
``NOCORE`` with zero data if that snapshot has not arrived when the packet
executes.

A reset of one domain alone resets that domain and the far ends of the
crossings that it touches. The behaviour at the ports is given in
*Karpathos-CORR interface*, section "Resets". A far domain samples the raw
reset pin through two flops on its clock and applies it as a synchronous
clear, never as an asynchronous reset of running logic. The shadow data
flops have no asynchronous reset. They hold while ``rst_ring_n`` is asserted
and are cleared in the first ring cycle after its release.

The padded-word count is held in Gray code on the read side, so each padded
word changes one bit of it. At 65535 (Gray 0x8000) the count saturates and no
bit changes, so the core never sees a count that falls or jumps. Until release
1.2 the count wrapped to 0 there, which also changed one bit.

Received toggles and Gray pointers pass through three flops, one more than
the foreign reset. A reset clears the toggles and pointers of its domain
asynchronously, and the cleared value can look like a new request or a moved
pointer on the far side. The far side's two-flop copy of that reset arrives
no later than the cleared value leaves the third flop, and it masks requests
and FIFO reads in the same cycle.

Each reset must stay low for 8 cycles of the slowest clock that it clears.
The far domain sees the pin through its two flops within 3 of its edges (one
more if the first flop resolves late) and clears its toggles at the fourth.
The reset domain must still be held at that point, or its synchronizers
would take the far side's stale toggle as a new request. Four edges are the
least, and we require twice that.

.. code-block:: text

   rst_core_n   core, far ends in ring and rd    slowest clk_ring 50 ns   8 x 50 = 400 ns
   rst_ring_n   ring, far end in core            slowest clk_ring 50 ns   8 x 50 = 400 ns
   rst_rd_n     rd, far end in core              slowest clk_rd   10 ns   8 x 10 =  80 ns

Skew schedule
-------------

The macro's access takes most of the period at the slow corner, and its
inputs need a long hold. We clock the 16 SRAM clock pins (A_CLK and B_CLK of
the eight macros) early, at a planned offset of -0.8 ns against the mean
``clk_core`` arrival at the registers. No other endpoint is scheduled.

The figures below come from the macro's Liberty at each corner, read at a
clock slew of 0.10 ns and a data slew of 0.06 ns, the worse of rise and
fall. They rest on the SRAM's model and are estimates. The fast view is
characterized at -55 C and is used at the fast_1p32V_m40C corner as it is.

=================================================  =====  =======  =====
arc (ns)                                           slow   typical  fast
=================================================  =====  =======  =====
B_DOUT clock to output, 10 fF                      5.32   3.09     1.94
B_DOUT clock to output, 0.35 ns clock slew, 64 fF  5.50   3.21     2.03
A_DIN setup                                        -0.84  -0.34    -0.24
A_DIN hold                                         1.02   0.48     0.37
A_ADDR and B_ADDR setup                            -0.63  -0.37    -0.21
A_ADDR and B_ADDR hold                             0.89   0.56     0.37
A_WEN, A_MEN and B_MEN setup                       0.41   0.26     0.17
A_WEN, A_MEN and B_MEN hold                        0.41   0.29     0.21
B_REN setup                                        0.09   0.06     0.05
B_REN hold                                         0.45   0.31     0.22
A_CLK and B_CLK minimum pulse width                0.40   0.21     0.12
=================================================  =====  =======  =====

A_BM has the same tables as A_DIN. It is tied high, so no register launches
into it and its checks see no path. For the launching registers we take
sg13g2_sdfrbpq_1, the scan flop that replaces each flop. Its clock to output
is 0.37 ns at the slow corner and 0.17 ns at the fast corner, and its setup
at the slow corner is 0.34 ns. Below, T = 6.6667 ns and the setup
uncertainty is 0.2000 ns, the figures of release 2.0. All slacks in this
section rest on the macro's Liberty and are estimates.

The read path runs from B_CLK to the read-data register. With 5.5 ns of
access, which covers the table up to a clock slew of 0.35 ns and 64 fF:

.. code-block:: text

   slack = T + 0.8 - 0.2000 - 5.5 x 1.05 - 0.3          = 1.19 ns
   with the scan flop's setup, 0.34 + 0.05 wire         = 1.10 ns
   with 5% derate on the clock branches past their common point,
   0.05 x (0.9 + 1.7)                                   = 0.97 ns (estimate)

Without the offset the read path would keep about 0.17 ns at 150 MHz. At
137.5 MHz (T = 7.2727 ns, 0.2182 ns of uncertainty) the same lines gave
1.56 ns.

The add-to-write path runs from the read-data register through the 16-bit
add and the first-frame select to A_DIN. A ripple carry at the slow corner
takes about 16 x 0.12 ns plus an XOR at each end, about 2.3 ns. With 0.2 ns
for the select and 0.2 ns of wire:

.. code-block:: text

   arrival  = 1.05 x (0.37 + 2.3 + 0.2 + 0.2)           = 3.22 ns
   required = T - 0.8 - 0.2000 + 0.84 - 0.13            = 6.38 ns
   slack                                                = 3.2 ns (estimate)
   slack with the macro's setup taken as 0              = 2.3 ns

The mapped path is longer than this estimate. On the trial layout of
release 2.0 (run record trial-2.0) it starts at the first-frame flag,
takes 22 cell stages and kept +0.335 ns at global route, against +1.329 ns
for the read path. Moving the offset toward zero would trade read slack for
add slack one for one and give every input hold check of the macros the
same amount less, so the plan of -0.8 ns stands at 150 MHz.

Hold at the macro's inputs counts from the early SRAM clock. The derate on
the clock branches past their common point costs 0.13 ns at the slow corner
and about 0.07 ns at the fast corner. At the fast corner the offset shrinks with the buffer delays. The
kit's sg13g2_buf_8 takes 0.087 ns at the fast corner against 0.168 ns at the
slow corner, so the offset becomes about 0.52 x -0.8 = -0.42 ns.

.. code-block:: text

   slow, A_DIN through one gate:  0.95 x (0.37 + 0.12) - (-0.8 + 1.02) - 0.05 - 0.13 = +0.07 ns
   slow, address from a flop:     0.95 x  0.37         - (-0.8 + 0.89) - 0.05 - 0.13 = +0.08 ns
   slow, enables from a flop:     0.95 x  0.37         - (-0.8 + 0.45) - 0.05 - 0.13 = +0.52 ns
   fast, A_DIN through one gate:  0.95 x (0.17 + 0.05) - (-0.42 + 0.37) - 0.05 - 0.07 = +0.14 ns
   fast, address from a flop:     0.95 x  0.17         - (-0.42 + 0.37) - 0.05 - 0.07 = +0.09 ns
   slow, A_DIN with no offset:    0.95 x (0.37 + 0.12) - 1.02 - 0.05                 = -0.60 ns

The offset thus adds 0.8 ns to the read path and turns about 384 input hold
checks (256 A_DIN, 128 address bits) from -0.6 ns to small positive values.
At the edge of its tolerance (-0.65 ns) the address hold at the slow corner
falls to about -0.07 ns, so some delay cells on the address bits are
expected. One sg13g2_dlygate4sd3_1 (16.3 um2) on each of the 384 pins would
take about 6,300 um2, about 1% of the standard-cell area.

The schedule is a committed file that lists each of the 16 endpoints, its
reason and its planned offset. A project script writes the achieved offset
at the slow corner from the final layout. Planned offsets are fixed before
the first clock tree and change only with a written reason.

Clock gating and idle power
---------------------------

With the stream idle and the ring quiet, standard-cell power must be at most
15% of full load, and clock tree buffers are most of the idle power. A gated
flop sits behind a ``clock_gate`` wrapper around sg13g2_slgcp_1 with its test
enable on ``scan_en``. Most sit behind one gate level. The phase accumulators,
the frame buffer and the FIFO words sit behind two, because their own gates
feed only a few leaves each and their branches would otherwise need balancing
delay above the gates (see "Clock tree insertion delay").

Units whose registers load on most cycles when active get one gate near the
root of their branch:

- the rotators, the lanes and the bank registers,
- the dump buffer and the FIFO write side,
- the FIFO read data,
- the output registers of ``stream_out``, closed while the FIFO is empty, no
  word waits on the port and no cut dump is being padded.

Registers that update rarely get fine gates, which are also closed at idle:

- one per phase accumulator (32), behind one gate for the phase bank that is
  open while settings are taken or a beat advances its phase,
- one per shadow register (65),
- one per frame buffer sample pair (32), behind one gate for the frame buffer
  that is open while a sample pair is written,
- one per FIFO word (16), behind the FIFO's storage gate, which is open while
  a word is written. A write then clocks the 32 flops of one word rather than
  all 512.

Register files with a shared data input keep that input away from the
registers that are not written in a cycle, because a flop's data pin takes
about as much energy for each transition as its clock pin takes for a cycle:

===================  ==========================================================
registers            data pins follow the shared input only
===================  ==========================================================
phase accumulators   in the advance cycle of their own accumulator, and held
                     at zero otherwise (the adders change on every beat)
frame buffer         for the group of four sample pairs being written
dump buffer          in a landing cycle (the banks' read data changes on every
                     product slot)
===================  ==========================================================

Each register takes the same value as before in every cycle in which its gate
is open, so the change is invisible at the ports. Each of the four units is
proved equal to release 2.1 (*Karpathos-CORR verification*, section
"Release 2.2").

The control registers of the input, the slot sequencer, the dump sequencer
and the banks' pipelines are gated as well. Each of their enables is open in
every cycle in which any register behind it would change, so the gated unit
takes the same values as an ungated one wherever they are read:

==================  ==============================================================
gate                open while
==================  ==============================================================
input control       ``s_axis_tvalid`` is high, a beat or a phase completion is in
                    the pipeline, a frame end is registered, a commit is pending
                    or was pending one cycle before, a close is swapped, a half
                    is released, or a token is on its way to the sequencer
slot sequencer      a token arrives or waits, a frame issues or waits for its
                    swap, a slot is in the slot or lane registers, or a dump slot
                    is requested or taken
dump sequencer      a swap or a frame start occurs, a dump is active or primed,
                    a grant lands, or a word waits in the buffer or the queue
bank (existing)     as before, and one cycle longer for ``write_enable`` to fall
==================  ==============================================================

The slot and lane registers without a reset keep stale values while their
gate is closed. Nothing reads them then, because ``slot_valid`` and
``dump_slot`` are low. The landing flags of the dump sequencer are read only
four cycles after a grant, and the gate is open in each of those cycles.

The wake-up of each gate comes from outside the registers that it clocks:
``s_axis_tvalid`` and the synchronized commit for the input, the input's
tokens for the slot sequencer, and the sequencer's swap and frame start for
the dump. So a closed gate cannot block its own wake-up, which would otherwise
leave a dump after a long idle spell unseen and hold the input for good
(finding R3 in *Design review*). ``s_axis_tready``, the synchronizers, the
reset synchronizers, the FIFO pointers and the commit and status acknowledges
stay on ungated clocks. The SRAM branch has no gate, and the macros' enables
stay low at idle.

At idle the core tree still drives its trunk and the distribution to the
gates that hang directly on it, the clock pins of those gates, the SRAM
branch and about 90 ungated flops, most of them synchronizers. Idle and
full-load power come from two bench runs on the final netlist with
extracted parasitics at the typical corner, compared by a project script.
In both runs the ring is quiet: no packets, and the data lines hold while
``ring_in_valid`` is low.

The first estimate, about 10%, was low. On run route-3b the ratio came to
18.9% (run record power-1): the internal power of the cells had been left
out (a sg13g2_buf_16 takes about 20 uW at 137.5 MHz whatever it drives,
about 22 uW at 150 MHz by the same scaling, an estimate),
the always-on tree was larger than assumed, the readout and ring domains
took a quarter of idle power, and the bench drove random bytes on an idle
ring. The trees were therefore built of sg13g2_buf_8, the readout output
registers got their gate, and the power runs keep the ring quiet, which
gave 14.81% on run route-6 (release 1.0). Of its 5.97 mW at idle, 1.84 mW
went to the then ungated control registers and 1.33 mW to the 77 buffers
above the gates, 56 of them balancing delay buffers, most in front of the
fine gates (run record power-2). Gating the control registers and the second gate level
of the phase bank and the frame buffer bring idle power to 2.90 mW
against 39.00 mW at full load, 7.43% on run route-8 (release 1.1). Run
route-9 (release 1.2), with the spare cells and the clock balance of run
record margins-1, gives 2.81 mW against 39.30 mW, 7.14%.

Release 2.0 runs the same gating at 150 MHz. On run route-11 idle
standard-cell power is 3.18 mW against 42.12 mW at full load, 7.54%
(``make metric-power``, both runs at 6.6667 ns). Of the idle power,
2.39 mW goes to the clock tree and 0.78 mW to the sequential cells.

Clock tree insertion delay
--------------------------

The ``clk_core`` pin sits on the south edge near x = 600 um, and the trunk
runs about 1,100 um to a root buffer near the core centre. The farthest sink
is half the core width plus half its height from the root, about 1,670 um.
Stage delays below are for the slow corner, with a sg13g2_buf_16 about every
300 um of wire and about 0.15 ns a stage.

===============  ====  ============================================================
part             ns    content
===============  ====  ============================================================
trunk            0.6   pin to root, four stages
distribution     0.9   root to a branch, six stages
gate and buffer  0.45  sg13g2_slgcp_1 (0.26 to 0.33 ns at 24 to 39 fF) and the
                       sg13g2_buf_8 behind it (0.12 to 0.17 ns)
leaves           0.35  one buffer and the wire to at most 8 flops
total            2.3   against a limit of 2.7 ns, which leaves 0.4 ns of margin
===============  ====  ============================================================

The phase accumulators and the frame buffer have a second gate level
(0.26 to 0.33 ns), but their own gates feed only one or two leaves each,
where a unit gate feeds several levels of buffers. The tree builder
balances such shallow branches with delay buffers above their gates, so
the second gate stands in for that delay and adds nothing to the longest
branch. The SRAM branch has the trunk and the distribution but no gate and
no leaf level, so its 1.5 ns sits 0.8 ns ahead of the registers, as the
schedule plans. Ungated flops get a balancing delay in place of the gate to stay
within 0.6 ns of the rest. Leaves drive at most 8 sinks because the kit's
Liberty limits fanout to 8, on clock nets too. The ``clk_rd`` tree reaches
only the readout at the east end of the middle band, about 1,900 um from its
pin. That costs about 1.0 ns of trunk and brings it to about 1.8 ns with its
gate and leaves. The ``clk_ring`` tree is shorter.

The tree builder balances gated branches against free ones only coarsely.
After global routing, a gate whose registers are all early gets whole
delay stages (sg13g2_buf_2, about 0.12 ns) in front of its clock pin, and
the leaves then get what is still missing, until no register is more than
0.5 ns ahead of the latest on the global-route estimate, scaled by 0.84.
The timing ECO reads the routed tree with extracted parasitics and delays
each leaf whose registers are still more than 0.5 ns ahead. The hand-off
keeps skew outside the schedule under 0.55 ns, 0.05 ns inside the limit.
Run route-9 had 0.397 ns of skew and 2.15 ns of insertion delay on
``clk_core`` (run record margins-1). On run route-11 at 6.6667 ns
(``make metric-clocks``, slow corner) the latest register sinks are:

=============  ===============  ===========  ===========
clock          insertion (ns)   mean (ns)    skew (ns)
=============  ===============  ===========  ===========
``clk_core``   2.095            1.872        0.381
``clk_rd``     1.386            1.261        0.222
``clk_ring``   1.509            1.374        0.325
=============  ===============  ===========  ===========

The ``clk_core`` skew is 0.169 ns inside the 0.55 ns kept at hand-off,
and the insertion delay 0.605 ns inside its limit. The SRAM pins arrive
-0.805 to -0.876 ns against the mean, at most 76 ps from the plan.

Floorplan
---------

The core is sized from the macro area and the standard-cell area after scan
insertion at a starting utilization of 53%, at 1.6:1. A scan flop
(sg13g2_sdfrbpq_1) is 63.5 um2 and other cells average about 11.5 um2.

.. code-block:: text

   macros   8 x 702.83 x 136.97                       = 770,133 um2
   cells    63.5 x 5,500 + 11.5 x (C - 5,500)         = 585,000 um2 at C = 26,000
                                                        643,000 um2 at C = 31,000
   core     (770,133 + 630,000) / 0.53                = 2,641,760 um2
   width    sqrt(1.6 x 2,641,760)                     = 2,056 um
   height   2,056 / 1.6                               = 1,285 um

We size for 630,000 um2 of cells, and the flow rounds the outline to whole
sites (0.48 um) and rows (3.78 um). The core is recomputed from the first
synthesis, and the measured size is recorded in the section "First
synthesis" once it has been run. Data flows west to east.

The bank array is two columns by four rows of SRAMs at the east edge, with a
100 um gap between the columns. Row r holds beam r, with half 0 in the west
column. Rows 0 and 1 face each other across channel A and rows 2 and 3
across channel B. Row 0 is mirrored (MX) at the south edge, row 1 is R0, row
2 MX and row 3 R0 at the north edge, so all pin edges face a logic channel.
The macros block Metal1 to Metal4, so signals cross a row only through the
column gap or around the west end of the array. Macros carry a 10 um halo.
The heights from south to north are:

===========  ===========  ==============================================================
band         height (um)  content
===========  ===========  ==============================================================
row 0        136.97       banks 0 and 1, pins facing north
channel A    150          read-data registers, adders, address registers and dump buffer
                          half of banks 0 to 3, 130 um placeable inside the halos
row 1        136.97       banks 2 and 3, pins facing south
middle band  437          1,285 - 4 x 136.97 - 2 x 150, 417 um placeable
row 2        136.97       banks 4 and 5, pins facing north
channel B    150          as channel A, for banks 4 to 7
row 3        136.97       banks 6 and 7, pins facing south
===========  ===========  ==============================================================

The bank array is 2 x 702.83 + 100 = 1,505.7 um wide. The front end takes the
rest of the width, 2,056 - 1,505.7 - 10 = 540 um, at full height. It holds
the stream input at the west pins, the rotators, the frame buffer, the
operand crossbar, the lanes on its east side and the result crossbar. The
ring node sits in its north part under the ring pins. Products enter both
channels from their west ends. The middle band holds the phase bank in its
west part, the shadow registers and ``config_xfer`` in the middle, and the
FIFO and the readout toward the east pins. Only 2 x 8 phase bits and the
frame timing cross from the phase bank to the rotators, and the shadow copy
is a crossing bounded at 6.0 ns, so neither needs to be close to its reader.
The phase bank and the shadow registers together would fill about three
quarters of the band's west half, so the shadow registers take the middle.

================  =============  ======  =====  ========  =======
region            placeable um2  cells   flops  cell um2  density
================  =============  ======  =====  ========  =======
front end         695,000        11,200  1,300  196,400   28%
middle band       632,000        10,650  3,370  297,700   47%
channels A and B  378,500        3,900   810    87,000    23%
total             1,705,500      25,750  5,480  581,100   34%
================  =============  ======  =====  ========  =======

These densities are estimates at 26,000 cells. At 31,000 cells, grown in
proportion, the front end comes to about 34% (finding R12 in *Design
review*). The middle band is the densest region, so its height is checked
first. At 60% density it needs about 300,000 / 0.6 / 1,516 = 330 um of
placeable height, which the 417 um cover.

The column gap joins the middle band to both channels. We planned for it to
carry one 32-bit dump word per channel from the dump buffer halves to the
FIFO, the clock branches and some control, about 40 wires on each side
(finding R11 in *Design review*), in a 40 um gap. The placer does not keep
the dump buffer halves in the channels, though. On the first full-size
placement about 215 nets a channel joined a channel to the middle band east
of the front end, mostly bank read-data registers to the dump buffer and
its multiplexer. A 40 um gap offers 40 / 0.48 = 83 tracks on each of Metal2
and Metal4, about 100 of them usable after pin access and the macro edges,
so the rest went round the west end of the array (1.6 mm and more each).
Fencing the dump buffer halves into the channels moved the crossing to the
buffer outputs and made placement worse (run record gap-1). The gap is
therefore 100 um: 208 tracks a layer, about 250 usable on the two vertical
layers, enough for all 215. With it, global routing of the same netlist
had 55 nets over 1.5 mm against 111, and its slack rose from -1.30 to
-0.50 ns before repair (gap-1). The front end gives up 60 um of width.

=====  ======  ==============================  ===========================================
edge   layer   place                           ports
=====  ======  ==============================  ===========================================
west   Metal3  centred on the core height      ``s_axis_*`` (37)
east   Metal3  centred on the middle band      ``m_axis_*`` (35)
north  Metal2  over the front end              ``ring_*`` (18)
south  Metal2  ending just west of bank row 0  clocks, resets, ``test_mode``, ``scan_en``,
                                               ``scan_in`` and ``scan_out`` (32)
=====  ======  ==============================  ===========================================

Pins sit on one track in twelve, so the west group spans about 190 um.

Power grid
----------

The grid has Metal1 rails along the rows, vertical TopMetal1 straps over the
whole core, and horizontal Metal5 straps over the SRAMs. The TopMetal1 straps
(2.2 um at a 75.6 um pitch) carry the block's supply pins, and nothing of the
block is drawn on TopMetal2. Over the logic, the Metal1 rails join the
TopMetal1 straps through stacked vias. Over the SRAMs, four Metal5 pairs a
macro cross the macros' Metal4 VDD!, VDDARRAY! and VSS! pins and join them
to TopMetal1. The macro's VDD! pins in the periphery are only 47 um high, and
its VDDARRAY! pins start 53.4 um from the pin edge, so over the macros the
Metal5 straps must be at most about 40 um apart per net. VDD! and VDDARRAY!
both join VDD.

The limit is 3% of 1.20 V, 36 mV per rail, at the typical corner with the
workload's power. From the macro's typical Liberty a write takes 33.4 pJ and
a read 26.0 pJ, so a macro at full load takes about (33.4 + 26.0) x 150
MHz = 8.9 mW, and the eight about 71 mW. With about 27 mW of standard cells
the block draws about 82 mA (estimate). Run route-11 measures 42.12 mW of
standard cells and 47.85 mW of SRAMs at full load (``make metric-power``),
so the standard-cell share of this estimate is low, and the drops below
would grow with it by about half. The macros draw about 77 nA/um2, and
a Metal5 strap 34 um from the next collects about 2.6 uA per um of its
length over them. The standard cells draw about 13 nA/um2 on average and
about 20 nA/um2 in the middle band (estimates). These are the estimates of
releases 1.x scaled from 137.5 to 150 MHz.

.. code-block:: text

   Metal5 over a macro, 2 um wide, fed by TopMetal1 at a 75.6 um pitch:
       2.6e-6 A/um x (0.103 / 2) ohm/um x 75.6^2 / 8    = 0.1 mV
   Metal1 rail between TopMetal1 straps 75.6 um apart (0.44 um, 0.135 ohm/sq):
       20 nA/um2 x 3.78 um x (0.135 / 0.44) ohm/um x 75.6^2 / 8  = 0.02 mV
   stacked via from Metal1 to TopMetal1, about 100 ohm, per 75.6 um of rail:
       20 nA/um2 x 3.78 um x 75.6 um x 100 ohm          = 0.6 mV

These are well inside 36 mV (estimate). The strap spacing over the macros is
set by their pins rather than by static drop. Sign-off measured 0.10% of
static drop (1.2 mV) on run route-3b, and measures 0.069% (0.825 mV) on
``VDD`` and 0.066% (0.796 mV) on ``VSS`` on run route-11 at 150 MHz.

We first planned Metal5 straps over the logic area as well. pdngen drops
the stacked vias from the rails to TopMetal1 in a band of about 15.6 um
around each Metal5 strap and then stops (PDN-0179), in five variants of
strap placement and connection (run record pdn-m5). The rails need no Metal5
to meet the limit, since the drop above is under 1 mV, and Metal5 over the
logic would also take horizontal routing tracks from the signals. The grid
above is therefore the design, and the plan's Metal5 straps over the logic
area are withdrawn.


Fill
----

The block fills itself, since the chip's fill cannot reach under an
abstract that obstructs Metal1 to TopMetal1. The metal fill is part of the
database and the Activ and GatPoly fill is added to the GDS alone. The
rules are those of *SG13G2 Layout Rules*, sections 5.6 (Activ:filler),
5.9 (GatPoly:filler), 5.18 (Metal(n):filler) and 5.23 (TopMetal1:filler).
The kit's fill macros fill only the inside of a seal ring, and the flow's
fill rules put fill on TopMetal2, so neither is used.

==========  ===============================  ========  =============  =========================
layer       shapes (um)                      space     space to the   rule values used
                                             (um)      layer (um)
==========  ===============================  ========  =============  =========================
Metal1 to   5.0 x 2.0, long along the        0.42      0.6            MFil.a1 1.00, MFil.a2
Metal3      routing direction, then 2.0 x                             5.00, MFil.b 0.42,
            2.0 and 1.0 x 1.0                                         MFil.c 0.42
Metal4,     as above                         1.2       1.0            as above
Metal5
TopMetal1   10.0 x 5.0, then 5.0 x 5.0       3.0       3.0            TM1Fil.a 5.00, TM1Fil.a1
                                                                      10.00, TM1Fil.b, .c 3.00
TopMetal2   none                                                      left to the chip
Activ       bands 5.0 high, pieces of 1.0    0.42      cells 1.10     AFil.a 5.00, AFil.a1
            and more                                                  1.00, AFil.b 0.42,
                                                                      AFil.c 1.10, AFil.d 1.00
GatPoly     strips 1.0 wide across the       0.80 at   cells 1.28     GFil.b 0.70, GFil.c 0.80,
            Activ bands, 0.18 end caps,      the caps                 GFil.d 1.10, GFil.j 0.18
            every 4.0, offset 2.0 from
            band to band
==========  ===============================  ========  =============  =========================

Metal1 to Metal3 keep 0.6 um from the block's own wires rather than the
0.42 um minimum, which still reaches the 35% minimum density, and Metal4
and Metal5, which carry the grid and few signals, keep 1.0 um and space
their shapes by 1.2 um, which holds them near 38% rather than the 60%
maximum. Every metal fill shape lies inside the core, so the metal layers
have no fill within 10.08 um of the outline (11.34 um on the south and north
edges), and the front-end fill keeps 1.10 um from the outline. That band is
wider than the space of each layer's fill to metal (0.42 um on Metal1 to
Metal5, 3.0 um on TopMetal1) and of Activ and GatPoly fill to a neighbour's
Cont, GatPoly and Activ (1.10 um), so a chip wire or cell beside the block's
obstruction meets the fill rules.

Keep-outs:

- Clock wires, 1.0 um on their own layer. Fill beside a clock wire adds to
  clock slew and insertion and moves the skew.
- SRAM signal pins, 2.0 um on every fill layer. The pins are reached off
  the routing grid, and fill there would block the ECO router.
- Cells and SRAMs for Activ and GatPoly fill, 1.10 um and 1.28 um from
  their outlines, with no front-end fill over a cell, a filler cell or an
  SRAM.

The metal fill goes into the database ahead of the ECO's closing rounds,
which extract it as grounded metal (sign-off's extraction does not see fill
shapes) and repair what it breaks, and the GDS is written without time
stamps. Densities reached on run route-12 (the kit's density rules,
``signoff/karpathos_corr_density.toml``):

==========  ========  ===========
layer       density   limits
==========  ========  ===========
Activ       36.54%    35 to 55%
GatPoly     19.19%    15% or more
Metal1      42.70%    35 to 60%
Metal2      36.13%    35 to 60%
Metal3      38.02%    35 to 60%
Metal4      38.01%    35 to 60%
Metal5      36.01%    35 to 60%
TopMetal1   44.13%    25 to 70%
TopMetal2   0.00%     25 to 70%, the chip's
==========  ========  ===========

Every density rule passes but TM2.c, the global TopMetal2 minimum, which the
chip meets with its own TopMetal2. The 800 x 800 um window rules (AFil.g2,
AFil.g3, MnFil.h, MnFil.k) give no marker.

Scan
----

Scan flops replace all flops after synthesis. A chain never mixes clock
domains, so no lockup latches are needed. There are twelve chains, given in
*Karpathos-CORR interface*, section "Scan".

.. code-block:: text

   clk_core   about 3,900 flops    8 chains   about 490 each
   clk_ring   about 1,500 flops    3 chains   about 500 each
   clk_rd     about 100 flops      1 chain

As built on run route-11 (``make metric-scan``), seven core chains hold 558
flops and one 559 (4,465 core flops over the eight chains that the scan
ports allow), the ring chains 488, 489 and 489 and the readout chain 89.

The longest chain holds 559 flops, which takes 22.4 us a pattern at 25
MHz. Chains are stitched by location inside each clock-gate group, so that
neighbours share a leaf branch and need little hold repair in ``shift``. No
chain ends on the first stage of a synchronizer. ``test_mode`` bypasses the
reset synchronizers, so the reset pins drive the register resets directly,
and ``scan_en`` opens all clock gates. In shift the reset pins are bounded
at 6.0 ns to every register and to the logic that they feed, the ring's
shadow clear of about 1,300 loads among them. This is the crossings' bound
and lies far inside the 40 ns scan period. The flow times that bypass too,
with ``test_mode`` left free and the bound at 5.5 ns, and builds the fanout
of the clear for it. Run record margins-1 shows how that fanout was built
for the 7.0 ns bound of releases 1.x. The clear is timed again against
6.0 ns at sign-off. On run route-11 the worst reset-pin path in ``shift``
runs from ``rst_ring_n`` through the clear to the enable of the shadow gate
``u_config_regs.g_shadow[31].u_phase_gate``, with +1.456, +3.312 and
+4.346 ns at slow, typical and fast (sign-off and the timing-class
script). The worst recovery check from a reset pin in ``shift``, into
``u_ring_node.stage_data[61]``, keeps +2.235 ns at slow (sign-off). The
macros are not on any chain and
their BIST ports are tied off. The scan ports stand in the RTL with
``scan_out`` tied low and are listed as inserted. A project script simulates
a shift through all chains.

Spare cells
-----------

The block carries clusters of unused cells so that a late functional fix
can be made in the metal layers alone. A fix cuts a net, routes it to a
spare and on to its load, and ties nothing new in the base layers.

Each cluster holds the cells below. The gates cover most small fixes in
one or two levels (an inversion, a missing term in an AND-OR, a select, a
compare), and sg13g2_buf_2 can drive a longer net than the logic around.
The flip-flops are the block's own register cell, with its asynchronous
reset and scan input, so that a fix can add a register and a later change
can put it on a chain. The block's logic is about 94% drive 1 cells on run
route-8, and o21ai and xor2 exist only at drive 1 in the kit, so the gates
are drive 1 apart from the buffer.

==============  ================  =====  ========  ==========================
kind            cell              count  um2       inputs
==============  ================  =====  ========  ==========================
``nand2``       sg13g2_nand2_1    1      7.26      low
``nor2``        sg13g2_nor2_1     1      7.26      low
``inv_0/1``     sg13g2_inv_1      2      10.89     low
``a21oi``       sg13g2_a21oi_1    1      9.07      low
``o21ai``       sg13g2_o21ai_1    1      9.07      low
``mux2``        sg13g2_mux2_1     1      18.14     low
``xor2``        sg13g2_xor2_1     1      14.52     low
``buf2``        sg13g2_buf_2      1      9.07      low
``flop_0/1``    sg13g2_sdfrbpq_1  2      127.01    CLK, D, SCD, SCE low,
                                                   RESET_B high
``tielo_0..3``  sg13g2_tielo      4      29.03     26 loads, at most 8 each
``tiehi_0``     sg13g2_tiehi      1      7.26      2 loads
total                             16     248.57
==============  ================  =====  ========  ==========================

Every input is tied and every output is left open. A tie cell drives at
most 8 inputs, the kit's Liberty fanout limit. Cells are named
``spare_<n>_<kind>`` and the tie nets ``spare_<n>_low_<k>`` and
``spare_<n>_high``, so that all of them are found by the prefix
``spare_``.

Count
~~~~~

Spares take 1 to 2% of the standard-cell area, enough for a few fixes in
every region without a visible cost in density or power. On route-8
(738,426 um2 of standard cells) that is:

.. code-block:: text

   1%    7,384 um2 / 248.57 um2   = 29.7, so 30 clusters
   2%   14,769 um2 / 248.57 um2   = 59.4, so 59 clusters

Releases 1.2 and 1.3 placed 59 clusters, 944 cells and 14,666 um2 (1.99% of
route-8's area, and 1.94% of the 757,140 um2 of standard cells of run
route-9). Release 2.0 adds clusters until every register has one nearby
(section "Placement"). Run route-11 placed 80 clusters, 1,280 cells and
19,886 um2, 2.86% of its 695,401 um2 of standard cells at global
placement, above the 2% planned here.

Placement
~~~~~~~~~

The clusters are added after global placement, right after the scan
chains are stitched. They come in three groups: a grid, one cluster at
each control unit, and coverage clusters where registers are still far
from both.

The grid pitch is 38 rows (143.64 um) by 560 sites (268.8 um). Its rows are
counted from the row through the middle of channel A, so that channel B
also holds a grid row, and its columns start a quarter pitch in from the
west core edge. A grid point is dropped when it lies in an SRAM with its
halo, in the column gap (a routing corridor, kept free of spares over the
whole core height) or off the rows. This leaves 48 grid clusters. Run
route-10 tried a pitch of 480 sites, which moved grid columns into the
SRAM keep-outs east of the FIFO and left the FIFO out of reach (run record
closure-2.0).

The unit clusters go to the centre of the flip-flops of each control unit
below, found by instance name after global placement.

=================  =============================================  ============================
cluster            flip-flops                                     clock
=================  =============================================  ============================
stream input       ``u_core.u_stream_in.*``                       ``clk_core``
commit crossing    ``u_config_xfer.*``                            ``clk_core``, ``clk_ring``
slot sequencer     ``u_core.u_corr_ctrl.*``                       ``clk_core``
dump control       ``u_core.u_dump_ctrl.*``                       ``clk_core``
bank control, 4    ``u_core.g_bank[*]`` in channel A or B, west   ``clk_core``
                   or east of the column gap
readout FIFO       ``u_fifo.*``                                   ``clk_core``, ``clk_rd``
readout            ``u_stream_out.*``                             ``clk_rd``
ring node          ``u_ring_node.*``                              ``clk_ring``
=================  =============================================  ============================

A fixed grid only moves the holes in its coverage about, so the coverage
clusters are placed last, one at a time. Each goes beside the register
that lies farthest (Manhattan, at global placement) from the centre of
every cluster placed so far. This repeats until every register is within
190 um of a cluster centre. The target is 35 um short of the 225 um limit
(section "Reach"), which leaves room for the moves of detailed placement,
the clock tree and the ECO, and for the offset of each cell from its
cluster centre. At most 40 coverage clusters are added. When that number
is reached, or a coverage point has no free spot, the creation step prints
the register or the point and stops adding without an error, and only the
measurement on the final database then judges the reach. Run route-11 met
the target with 21 coverage clusters and printed neither message.

A cluster takes two rows, the flip-flops in the lower one and the gates and
ties in the upper one, 33.6 um wide. It goes on the least occupied spot
within 100 um and 10 rows of its point that lies wholly on rows and
outside the keep-outs above. The cells are placed, not fixed, and detailed
placement legalizes them with the rest.

The gates, the ties and the tie nets are dont_touch, so that repair neither
sizes nor buffers them. The flip-flops are not, because the clock tree
builder stops on a dont_touch register. Their clock pin is tied low, so no
tree reaches them. They are made after stitching and stay off the scan
chains. The placement check and the floorplan check accept unclocked
registers and registers off the chains only under the prefix ``spare_``,
and count them.

Stage count
~~~~~~~~~~~

The creation step records every spare and its cell in ``spares.txt`` in
the results folder. After detailed placement, the clock tree, global
routing, the ECO and fill, the flow stops with an error when a recorded
spare is missing, has another cell, or has an input that is no longer on
a spare tie net. Otherwise it prints, for example on run route-11:

.. code-block:: text

   spares: 80 clusters, 48 on the grid, 11 at control units and 21 for coverage, 1280 cells, 19886 um2, 2.86% of 695401 um2 of standard cells
   spares: 1280 cells of 80 clusters present after detailed placement, 1280 free and 0 used

Reach
~~~~~

A fix in metal alone resizes nothing else on its path, so the delay that a
spare adds must fit in the slack of the path that it changes. On run
route-8, 13,068 of the 13,487 register inputs (97%) have at least 1.5 ns
of setup slack at the slow corner in functional mode, and 419 have less.
We therefore allow 1.5 ns for the spare stage. A fix through one spare
routes from its source to the spare and on to its load, about twice the
distance d from the register to the spare. The weakest kind is
sg13g2_o21ai_1, with two series pull-ups and no larger size in the kit.
Its input edge comes from a drive 1 gate, which we take as 0.4 ns. Wire is
1.566 ohm/um and 0.227 fF/um at the slow corner (the signal figures of the
flow's wire estimates), and the load is one sg13g2_inv_1 input.

.. code-block:: text

   o21ai_1 to the load, slow_1p08V_125C, 2 x d of wire, 0.4 ns input slew:
       d = 225 um:  1.391 ns x 1.05 late derate = 1.46 ns, output slew 1.59 ns
       d = 230 um:  1.416 ns x 1.05             = 1.49 ns, output slew 1.62 ns
       d = 235 um:  1.442 ns x 1.05             = 1.51 ns, output slew 1.64 ns
   other kinds at d = 220 um (ns):  xor2 1.20, nor2 1.18, nand2 0.96,
       mux2 0.78, flip-flop clock to load 0.75, buf_2 0.49
   slew limit: 2.507 ns, the Liberty default_max_transition (the
       functional constraints set none)

The stage stays within 1.5 ns up to 230 um, and releases 1.2 and 1.3 were
judged against that distance. From release 2.0 on the reach limit is the
hand-off's 225 um, which is tighter and keeps the weakest stage at 1.46 ns.
Every register of each clock must have a spare of each kind within 225 um
(Manhattan, cell centre to cell centre). Registers are traced to their
clock port through buffers and clock gates, and only standard-cell
flip-flops count. ``make metric-spares`` measures it on the final database
and fails over the limit, and ``make check-spares-fails`` sees it fail on a
copy of release 1.2's database with one cluster taken out, at release 1.2's
230 um.

With the fixed grid alone the farthest registers sat in the channels
beside the column gap, which takes no cells. On a copy of route-8's global
placement with the 59 clusters added and legalized, the farthest register
of each clock lay 188 to 220 um from a spare of each kind (an estimate
before the later stages). On the final database of run route-9 the
farthest register lay 228.7 um from a spare (a ``clk_core`` register of
bank 4, from an xor2), 1.3 um inside the limit of its release (run record
spares-1).

On run route-11 (``make metric-spares``) every register lies within
196.6 um of a spare of each kind, 28.4 um inside the limit. The coverage
target counts to a cluster's centre at global placement, and the
measurement counts to each cell on the final database, so the farthest
register comes out 6.6 um over the target. For each clock and kind, the
distance from the farthest register to its nearest spare of that kind is,
in um:

=============  =====  =====  =====  =====  =====  =====  =====  =====  =====
clock          nand2  nor2   inv    a21oi  o21ai  mux2   xor2   buf2   flop
=============  =====  =====  =====  =====  =====  =====  =====  =====  =====
``clk_core``   190.1  192.7  191.5  189.1  190.6  188.4  189.1  196.6  190.4
``clk_ring``   178.6  181.4  168.8  174.3  171.4  172.0  179.4  174.6  168.4
``clk_rd``     168.9  161.8  160.1  160.2  162.9  160.3  160.3  162.5  157.4
=============  =====  =====  =====  =====  =====  =====  =====  =====  =====

The farthest registers are ``u_core.u_rotator_even.real_cos_low[1]``
(``clk_core``, from a buf2), ``u_config_xfer.snapshot[53]`` (``clk_ring``,
from a nor2) and ``u_fifo.read_data[31]`` (``clk_rd``, from a nand2).

Hand-off
~~~~~~~~

A project script lists every spare from the final database with its cell,
its centre in um, the unit of the nearest other register (its instance
path, one level down inside ``u_core``) and that register's clock. The
list is committed as ``constraints/spare_cells.csv`` and names the
database that it was generated from. Its last column marks the spares
that a fix has taken.

Spares taken by a fix
~~~~~~~~~~~~~~~~~~~~~

A fix commits the spares that it takes in a list of its own (instance,
cell, cluster and use), for example ``eco/padded_words/spares_used.csv`` of
release 1.3, and the change script reads its spares from there. The stage
count, the reach measurement and the hand-off list read the same list
through ``SPARES_USED``. A listed spare must keep its cell and cluster and
have left its tie net. A spare off its tie net that the list leaves out is
an error. The reach is measured over the spares still free. A kind that
goes over the limit only because the fix took a spare of that kind is
printed as a miss of its own, marked as used up, and does not fail the
measurement. Any other kind over the limit still fails it.

First synthesis
---------------

We synthesized the complete RTL at LANES = 8 with the flow's settings
(ABC mapping for area, ABC buffers removed, clock gates kept) and counted
cells per module with ``scripts/module_cells.py`` on the hierarchical
statistics, buffers left out. The count is 31,218 cells, of which 8 are
the SRAM macros and 16 their tie cells, so the design meets the planned
31,000 standard cells with LANES at its planned value of 8 and no
padding. LANES = 6 would remove about 900 lane cells but adds about
1,800 in the operand crossbar and 800 in the result crossbar, and it
lengthens a frame to 24 cycles, so we keep 8. The flat netlist that the
flow writes, buffers included, has 33,078 cells and 6,019 flops after
scan replacement.

======================  =====  ===========  =====================
module                  count  cells         plan (estimate)
======================  =====  ===========  =====================
``phase_bank``          1      5,798        4,500
``rotator``             2      4,541        3,000
``operand_xbar``        1      4,141        2,600
``cmac_lane``           8      3,688        2,000
``config_regs``         1      3,146        ring side 4,200
``config_xfer``         1      306
``ring_node``           1      233
``async_fifo``          1      2,739        1,800
``acc_bank``            8      2,696        3,200
``dump_ctrl``           1      1,751        1,300
``stream_in``           1      839          300
``frame_buffer``        1      576          1,300
``corr_ctrl``           1      258          800
``stream_out``          1      213          150
``result_xbar``         1      0 (wiring)   600
wrappers                       291
total                          31,218       about 26,000
======================  =====  ===========  =====================

The phase bank and the crossbars come out larger than planned, because the
32-way selects of phase and rate and the 16-way operand fan-out synthesize
to wide multiplexers. The result crossbar is plain wiring at LANES = 8,
where lane l always serves bank l. The frame buffer is smaller because its
fine clock gates replace the load multiplexers.

From this synthesis the floorplan script sizes the core at
2,080.3 x 1,300.3 um (1.6 to 1) for 663,033 um2 of standard cells after
scan replacement and 770,133 um2 of macros, a starting utilization of
52.98%.

The two RTL changes after the freeze (section "RTL freeze") added a clock
gate, a two-bit count and their logic, 1,276 um2 after scan replacement. The
floorplan script derives the core from each synthesis, so from run route-5
on it is one row and two sites larger, 2,081.3 x 1,304.1 um for 664,312 um2
of standard cells, 52.85% starting utilization. The die is then
2,101.4 x 1,326.8 um, 2,788,150 um2 against the outline goal of 2,800,000.


RTL freeze
----------

The RTL was frozen at commit c42bead. From there on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
Two changes followed:

- a restart may close an integration behind a close that still waits for
  its swap (finding D2 in *Design review*, from the status check of
  ``test=random``), and
- the output registers of ``stream_out`` are gated while the FIFO is empty
  (run record power-1, idle ratio 18.9% against 15%).
