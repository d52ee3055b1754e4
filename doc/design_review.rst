Design review
=============

We reviewed the architecture plan against the requirements before any
design work, by working concrete cases through it step by step: ordinary
operation, limits, errors and mode changes, and the area, timing and
clock budgets. Every fault below was shown with a failing case and fixed
in the plan, and no requirement was eased. Rows R1 to R15 come from the
first reading, rows C1 to C5 from a second reading of the fixed plan,
and row D1 from the first bring-up of the RTL, which changed the dump
path, and row D2 from a status check that the bench added later. Rows D1
and D2 have not had an independent review.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - With L = 256 a scan that ended inside an integration left it open,
       so a commit waited into the next scan, one dump mixed both scans,
       and a status read on the same handshake never returned while the
       stream was idle.
     - serious
     - ``CONTROL`` has ``COMMIT`` and ``RESTART``, and a commit with no
       integration open applies at once. Status reads have their own
       request and acknowledge.
     - test=scans, test=ring
   * - R2
     - The half swap was decided on the product side while the ping-pong
       buffer let the next frame be rotated earlier, so the first frame
       of a new integration used the old phases.
     - serious
     - The input side counts frames, applies the commit before beat 0 of
       the first new frame and tags that frame. The halves swap when the
       tag reaches the lanes.
     - test=scans
   * - R3
     - With the write-pointer synchronizer behind the idle clock gate, a
       dump after a long idle spell was never seen by the read side, so
       the FIFO filled and ``s_axis_tready`` stayed low for good.
     - serious
     - Synchronizers, reset synchronizers and gate enables stay on
       ungated clocks. Release 1.1 gates the wake-up control too, with
       each enable taking its wake-up from the inputs that start the
       unit, ahead of any register behind the gate.
     - test=backpressure and the wake-up bench. An RTL check that no
       synchronizer clock is gated is planned.
   * - R4
     - A frame with ``tlast`` on beat 9 advanced only accumulators 0 to
       19, which left beams 2 and 3 with a phase step after every such
       frame.
     - moderate
     - Every frame advances all 32 accumulators exactly once, the two phase
       adders finishing with ``s_axis_tready`` low. Beats past 15 are
       neither rotated nor accumulated.
     - test=errors
   * - R5
     - At LANES = 7 a frame takes 21 slots, 2% slower than the required
       144/7 cycles.
     - moderate
     - LANES is 6 or 8. Seven lanes would need slots that span two
       frames.
     - test=workload (``frame_cycles`` at the chosen LANES)
   * - R6
     - The back-pressure threshold was put at 11 frames per channel, but
       the 72 dump slots stretch 40 frames to 792 cycles, so it is 10.
     - minor
     - The specification states 10 frames per channel. At 150 MHz
       (release 2.0) the threshold is 11 (S1).
     - test=backpressure
   * - R7
     - A core reset at dump word 300 left the readout with 299 words and
       no ``tlast``, so the next dump closed an 875-word packet.
     - serious
     - The read side holds each word until its handshake and pads a cut
       dump with zero words up to word 576 and ``tlast``, counting them.
       The serializer shares ``rst_rd_n``.
     - test=core_reset
   * - R8
     - Frames were accepted about 3 cycles after a core reset, before any
       commit could cross, so a whole integration was rotated with reset
       settings.
     - serious
     - Settings are invalid after ``rst_core_n`` and ``s_axis_tready``
       stays low until the first commit, which applies at once.
     - test=core_reset
   * - R9
     - ``rst_rd_n`` alone cleared the dump control asynchronously while
       the core ran, so near and far banks could disagree on a dump slot,
       and ``rst_ring_n`` alone could tear a boundary load.
     - moderate
     - A far domain samples a foreign reset through two flops and applies
       it as a synchronous clear. Shadow data flops have no asynchronous
       reset, hold while ``rst_ring_n`` is asserted and are cleared after
       its release.
     - test=ring_reset, test=reset_sweep, and ``scripts/reset_race``, a
       timed gate-level run of the final netlist of run route-3b with the
       reset edges moved across a clock period (doc/verification.rst).
   * - R10
     - A shadow write made while a commit was pending, which can last
       134 us or indefinitely, let the boundary load a mix of two sets of
       settings.
     - moderate
     - Shadow writes and a second commit are refused while a commit is
       pending, and the sticky ``REFUSED`` bit records it.
     - test=ring
   * - R11
     - Carrying eight 32-bit dump words per slot to a buffer in the middle
       band needed about 140 wires on each side of the 40 um column gap
       against about 100 usable tracks.
     - serious
     - Each bank channel keeps its half of the dump buffer and sends one
       word a cycle, about 40 wires a side.
     - Global route of runs grt-2 and route-3: no overflow, but the
       placer drew the dump buffer into the middle band and about 215
       nets a channel crossed, so the rest went round the west end of
       the array. Run record gap-1 widened the gap to 100 um (nets over
       1.5 mm from 111 to 55), and route-4 and route-6 routed with no
       slew or capacitance miss at sign-off.
   * - R12
     - The stacked heights came to 1,288 um against a 1,285 um core with
       no halos, and the front end started at 62% density while the
       region east of it sat at 14%.
     - serious
     - The phase bank and shadow registers move to the west half of the
       middle band (front end about 32%), and heights are derived from the
       synthesized core with halos.
     - CI runs the flow through detailed placement with the floorplan
       check and a legal macro check; run place-1 gave 36.8% in the front
       end and 44.9% in the middle band. Route-6, with the 100 um column
       gap, placed and routed with no overflow and met setup and hold at
       sign-off.
   * - R13
     - At LANES = 6 a frame waits 9 slots behind the one before it, so
       its last accumulator write comes 42 cycles after its last beat,
       against a bound of 40.
     - moderate
     - At 6 lanes ``s_axis_tready`` is held before a frame's first beat
       until the last frame ahead of it that takes product slots has
       started them; with no swap wait or dump slot between them, the
       first beat is then at most 26 cycles ahead of its first slot.
     - RTL assertion on the bound of 16 + 144/LANES cycles, exercised by
       every bench run.
   * - R14
     - Two levels of ``sg13g2_slgcp_1`` and their buffers cost about
       0.7 ns, giving 2.55 ns of insertion and forcing 0.45 ns of padding
       on the SRAM branch.
     - moderate
     - Every flop sits behind exactly one gate level, with 0.45 ns
       budgeted for a gate and its buffer.
     - ``make metric-clocks`` on run route-3b at the slow corner: 2.05 ns
       at the latest phase accumulator flop, 1.87 ns at the latest stream
       input flop, 2.19 ns for the whole of ``clk_core``.
   * - R15
     - The unit estimates add up to about 26,000 cells at LANES = 8, so no
       choice of LANES reaches the stated 31,000.
     - moderate
     - LANES is set nearest 31,000 within 6 to 8 from the first synthesis,
       and the planned size is corrected to the measured count with no
       padding and no cut in function.
     - First synthesis: 31,218 cells at LANES = 8, recorded per module
       in the specification.
   * - C1
     - A dropped first frame of an integration took the half swap with
       it, so two integrations merged.
     - serious
     - The boundary travels as its own ordered marker behind the closing
       integration's last frame, and it is counted from well-formed
       frames only.
     - test=errors
   * - C2
     - The last integration of a scan was not dumped until the next scan
       sent a frame.
     - serious
     - The halves swap and the dump starts once the last frame has left
       the lanes, or once a restart closes a partial integration, with no
       further frame needed.
     - test=scans
   * - C3
     - With a commit pending and frames back to back, the new settings
       loaded before the closing frame's last phase advances were
       written, which corrupted the last accumulators.
     - serious
     - At a boundary with a pending commit, ``s_axis_tready`` stays low
       until the closing frame's last phase advance is written. The
       settings load next, and then beat 0 is accepted.
     - test=scans, test=workload
   * - C4
     - After a reset of one domain, the asynchronously cleared toggle or
       Gray pointer could reach the other domain a cycle before its
       two-flop copy of that reset, and was taken for a new request.
     - serious
     - Received toggles and Gray pointers pass through three flops, one
       more than the foreign reset, and the synchronized foreign reset
       masks requests and FIFO reads in the same cycle.
     - test=reset_sweep, test=ring_reset
   * - C5
     - A status read that met a core reset had no defined reply.
     - moderate
     - Every status read is answered after the node's fixed latency of 8
       ``clk_ring`` cycles, with ``NOCORE`` set and zero data when the
       core is in reset or the snapshot has not arrived.
     - test=ring, test=core_reset
   * - D1
     - With an 8-word dump buffer, dump slots came exactly at the FIFO's
       drain rate of one per 11 cycles, so an integration of 10 frames per
       channel still held the input for a few cycles, against R6.
     - minor
     - A 3-word output queue behind the dump buffer lets dump slots come
       every 10 cycles and keeps the FIFO full. The column gap still
       carries one 32-bit word per bank channel.
     - test=backpressure, test=workload
   * - D2
     - A restart taken while the close before it still waited for its swap
       was held until that swap, because only one close could wait. For
       up to a dump's length ``STATUS`` showed the integration open and the
       commit pending, against the interface's close at once.
     - moderate
     - Two closes may wait. A restart that would make a third wait is held,
       which keeps the token queue at four entries, and the interface
       states that bound.
     - test=random +seed=1 (status data checked against the model in
       traffic)

The ``test=`` entries are runs of the top-level testbench, and their
results are those of the sign-off bench check. Entries marked planned
have no run yet.

Findings for release 2.0
------------------------

The plan for the 150 MHz speed grade (release 2.0, ``clk_core`` at
6.6667 ns) was read once, and five faults were found, S1 to S5. S1 and S3
are fixed in the documents and the constraints, S2 in the scripts, and S4
and S5 were decided from the trial layout (run record trial-2.0).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - A dump of 576 words at 10 ns is 5.76 us, 864 ``clk_core`` cycles at
       150 MHz against 792 at 137.5 MHz. An integration of 10 frames per
       channel (4 x 10 x 18 + 72 = 792 cycles) therefore waits 72 cycles
       for every dump and holds the input. ``test=backpressure`` run once at
       ``+period_ns=6.6667`` failed with ``BENCH FAIL 248819.8 ns: L = 10
       takes 862.2 cycles per integration, 792 expected with no hold``
       (L = 9: 862.0 cycles).
     - moderate
     - At 150 MHz the threshold is L >= 11 (72 L >= 792), and at L = 11
       both sides equal 864. The swap margin is redone at 150 MHz, 24
       words or 36 core cycles less about 7 for the synchronizers, about 29
       cycles (estimate). *Karpathos-CORR specification*, section
       "Throughput", *Karpathos-CORR interface*, section "Integrations and
       settings", and *Karpathos-CORR integration notes*, section
       "Release 2.0 at 150 MHz", give 11 at 150 MHz. The 137.5 MHz
       threshold of releases 1.x stays 10.
     - The bench ``tests/backpressure`` at the 2.0 clocks: L = 11 with no
       hold (864.00 cycles), L = 10 held (864.00 cycles, waits up to 82),
       an extra bench of the sign-off, and ``make backpressure-fails``,
       which shows it failing at 7.2727 ns. ``test=backpressure`` keeps its 137.5 MHz figure and runs at
       the bench's default period of 7.2727 ns in sign-off, and its failure
       at 6.6667 ns above stays recorded.
   * - S2
     - Runs that were timed at the 137.5 MHz period would judge the new
       clock wrongly. Every timed or clock-ratio run (reset race, reset
       X-check, gate-level runs of the extra benches, wake-up and
       saturation benches, power ratio) must take the core period from
       one place, the first clock of ``design.json``, and print it.
     - moderate
     - Each of those runs reads the first clock of ``design.json``,
       6.6667 ns, passes it to its bench and prints it. The reset race and
       the reset X-check fail when the bench reports another period, and
       the gate-level runs fail on a log without the period.
     - ``make reset-race`` at three corners, ``make metric-reset``, ``make
       metric-power`` and ``make gatesim-extra`` on the release 2.0
       layout (run record release-2.0); each check seen to fail once on a
       bench copy that ignored the period
   * - S3
     - The 7.0 ns crossing bound of releases 1.x is longer than a
       6.6667 ns core period, so two changes of a Gray pointer launched
       one core cycle apart could arrive in reverse order and the far side
       could sample a pointer value that was never sent.
     - serious
     - Every crossing and reset-pin bound in both modes is derived again
       from 6.6667 ns. Sign-off bounds them at 6.0 ns, below one period of
       the fastest clock, so Gray changes one core cycle apart keep their
       order. Qualified data still has at least two receiving periods
       (13.3 ns in the core, 20 ns in readout) before its qualifier is
       through. The flow's copy bounds them at 5.5 ns. In ``shift``,
       where ``test_mode`` takes each reset pin past its synchronizer to
       every register and to the ring's shadow clear of about 1,300
       loads, the same 6.0 ns bound applies.
     - Sign-off timing of ``func`` and ``shift`` against the 6.0 ns
       bounds (run record closure-2.0), and the worst crossing and
       reset-pin path at every corner from ``make timing-classes`` (run
       record release-2.0).
   * - S4
     - The front-end clock-gate enables take ``s_axis_tvalid`` and the
       handshake from the 2.9 ns port budget to a gate clock pin that
       arrives early. Release 1.3's worst ``clk_core`` port slack,
       +0.573 ns, less the 0.606 ns shorter period leaves about -0.03 ns.
     - serious
     - Decided from the placed path. On the trial layout the worst port path
       into a gate enable, ``s_axis_tvalid`` to the front-end gate, kept
       +0.521 ns at global route, so the enable stays combinational and
       neither the first beat nor ``s_axis_tready`` changes. A registered
       wake-up is not needed and costs no idle power.
     - ``make timing-classes``, the port paths into every gate enable in
       both modes at each corner on the final layout; the wake-up bench at
       6.6667 ns (run record release-2.0)
   * - S5
     - The latency bound (16 cycles plus the product slots, 34 at eight
       lanes) and the one-cycle accumulate add are the specification's,
       with 3 cycles of margin (31 of 34). A stage added for timing must
       fit inside that margin or move no cycle that the ports see, or
       the 150 MHz layout breaks a limit of the specification.
     - moderate
     - No stage is added. The one RTL change for timing (``dump_ctrl``)
       keeps every register and cycle, so the latency bound and its 3
       cycles of margin stand.
     - The latency assertion in every bench run, ``make latency-plant`` at
       6.6667 ns, ``make lockstep`` against release 1.3 on 12 seeds, and
       ``make equiv-units`` (``dump_ctrl`` against release 1.3)

Findings for release 2.1
------------------------

The plan for release 2.1 (release 2.0's RTL, floorplan, pins and clock plan
at 150 MHz, with block fill, gate-level runs from random starts, timing
readings that agree and flow steps that stop) was read once, and five
faults were found, T1 to T5. Each is fixed in the flow or the benches.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - T1
     - The kit's fill macros fill only the inside of a seal ring, which a
       block has none of, so they add nothing. The flow's fill rules cover
       metal only and put fill on TopMetal2, which is the chip's. An Activ
       fill that keeps away only from Activ, poly, contacts and wells
       lands over filler cells in the rows.
     - serious
     - A fill of the project's own, citing the kit's fill rules by name:
       metal fill on Metal1 to Metal5 and TopMetal1 in the database
       (``flow/metal_fill.tcl``), Activ and GatPoly fill in the GDS
       outside every cell's outline (``flow/front_fill.py``), nothing on
       TopMetal2.
     - The kit's density rules on the filled GDS
       (``signoff/karpathos_corr_density.toml``), and ``make check-fill``,
       which counts TopMetal2 shapes (zero)
   * - T2
     - The abstract obstructs the whole outline, so a chip Metal2 wire may
       run 0.21 um outside the block edge, where fill needs 0.42 um to
       metal. On TopMetal1 a chip wire at 1.64 um meets fill that needs
       3.0 um. The block's own DRC cannot see it.
     - serious
     - The metal fill stays inside the core, 10.08 um or more from the
       outline, and the front-end fill 1.10 um. The LEF and the
       integration notes state the band.
     - ``make check-fill``, the band measured on the filled GDS, which
       fails on a copy with a Metal2 fill shape 0.2 um inside the outline
   * - T3
     - Fill added after the ECO and only to the GDS never reaches the
       extraction. Grounded fill beside data nets makes hold read better
       while fill near a clock wire slows the capture clock, paths off a
       list of worst paths are never timed, and a miss found then has no
       repair step.
     - serious
     - The metal fill goes into the database ahead of the ECO's closing
       rounds, which time it as grounded metal and repair what it breaks,
       so sign-off runs on the filled layout. Sign-off's extraction does
       not see fill, so every endpoint is timed in both modes at every
       corner with the fill grounded (setup, slew, insertion) and with the
       fill on the clock nets alone (hold, skew).
     - ``make fill-timing``, with the change from release 2.0 in each
       figure
   * - T4
     - Registers are cleared by the synchronized reset nets, and the
       gate-level models clear only on a falling edge. From a random start
       with a synchronizer's output at 0, driving the pin high and then
       low leaves the internal reset low with no edge, so a register behind
       a closed gate keeps its start value, and a pass depends on one random
       bit.
     - serious
     - Each extra bench holds every reset pin deasserted for more than its
       synchronizer's depth of clock edges before asserting it, and checks
       that every internal reset net falls while its clock runs. One run
       per bench keeps the resets asserted from time zero (power-up), with
       its outcome recorded.
     - ``make gatesim-extra``, 16 named random starts on the synthesized and
       final netlists
   * - T5
     - Activ and GatPoly fill live in the GDS alone, release 2.0's GDS was
       never compared byte for byte, since its time stamps differ, and a
       fill run with another origin or an empty result would leave the
       database equal.
     - moderate
     - The GDS is written without time stamps from a fill with a fixed
       origin, and its checksum is recorded with the database's.
     - ``make check-rebuild`` in the clean rebuild of the release commit
       (``eco/release-2.1.md5``)

Findings for release 2.2
------------------------

The plan for release 2.2 (release 2.1's function, clocks, footprint and
margins at 150 MHz, with standard-cell power at full load 10% lower) was
read once, hunting what would give a wrong, failing or misleading result,
or give away what the chip relies on, when power is cut. Five faults were
found, U1 to U5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - U1
     - Leaf size is the largest lever: route-8's 805 gated sg13g2_buf_8
       leaves took 5.30 mW at full load, and sg13g2_buf_4 leaves would
       seem to save 2.5 to 3 mW. Judged by power, insertion and skew at
       the tree step the option passes, but after routing the ECO's
       closing rounds need every register and gate clock pin under 125 ps
       at typical with the fill. Route-12 reads 108.5 ps with sg13g2_buf_8
       leaves, so half-drive leaves on the same sinks go far over, and the
       flow stops after its last round or the extra leaves take back the
       saving.
     - serious
     - An option that changes a clock buffer's size or a leaf's fanout is
       judged also by clock-pin slew at typical, and its estimate counts
       the leaves that it needs. Leaves of sg13g2_buf_4 were not built.
       The options that were built keep the tree's buffers and change
       which registers a gate clocks.
     - Clock-pin slew and leaf count at the tree step of every trial (run
       record power-3). Route-15's closing rounds made two slow-pin twins
       and ended at 122.6 ps with the fill (run record route-15)
   * - U2
     - The workload's window runs 35.74 us, of which the frames take
       29.76 us. The last 6 us are a dump with no frames. In a scan the
       dumps overlap frames, so the window's 43.01 mW understates the
       power that the chip budgets, and a 10% cut read on it is 8.5 to
       10.2% of the scanning power, depending on which parts are cut.
     - serious
     - Full load is read on the released window and on a steady window
       (the first beat of the second integration to the last beat, 160
       frames, two dumps overlapping frames), both through the power
       script's arguments with the bench locked, and the 10% holds on
       each.
     - ``scripts/metrics/power_ratio``, which prints each window's span
       and frame count, on route-12 (run record power-3) and route-15,
       0.885 and 0.883 of route-12 with the fill (run record release-2.2)
   * - U3
     - ``make fill-timing`` judged full load against 44.0 mW and idle only
       through the 10% ratio, which at 38.7 mW allows 3.87 mW idle,
       0.56 mW above route-12's. Clock power moved onto the always-on tree
       passes every script. A fixed 38.7 mW also lets a corrected power
       script move route-12's own figure and shrink the cut.
     - serious
     - Both targets are stated against route-12 measured with the same
       script revision, windows and extraction: full load at most 0.90 of
       route-12's on each window, idle no higher, SRAM power no higher.
       They are judged limits of ``make fill-timing``
       (``scripts/fill_timing_limits.toml``).
     - ``make fill-timing`` on route-12 with the new limits fails on full
       load on both windows and passes every other figure (run record
       power-3)
   * - U4
     - ``make equiv-units`` stopped as soon as an RTL file other than
       ``dump_ctrl`` differed from release 1.3, and it runs in CI, so the
       first power change fails CI, and loosening the guard would let it
       pass unread. Its proofs compared releases 1.0 and 1.1, and the
       units where operand isolation would go had none. ``make lockstep``
       compared with release 1.3.
     - serious
     - Each unit changed since release 2.1 (``async_fifo``,
       ``phase_bank``, ``frame_buffer``, ``dump_ctrl``) is proved in the
       working tree against release 2.1 with its gates taken as enables,
       by k-induction, each with a planted fault. The guard stops on any
       other unit that differs from release 2.1, and lockstep runs against
       release 2.1 (ebd2385).
     - ``make equiv-units`` (20 proofs, 20 of 20 planted faults found) and
       ``make lockstep`` (12 seeds of 250,000 cycles, log naming ebd2385)
   * - U5
     - Port budgets count from the mean register arrival, so every block
       target holds whatever the tree does, but the chip closed its
       timing against release 2.1's views and reference arrivals
       (``clk_core`` 1.794 and 1.983 ns at slow, 0.741 and 0.819 ns at
       fast). A new tree moves them by about a stage, inside the 2.7 ns
       insertion limit, and a drop-in release then brings new chip-level
       setup or hold misses. ``make check-liberty`` compares the views
       with their own layout only.
     - serious
     - Every port arc and each clock's reference arrivals of both modes at
       every corner are compared with a table made from release 2.1's
       views, with a tolerance of 50 ps. A shift beyond it is stated as an
       interface change in the integration and release notes, with the
       arcs tabled.
     - ``make compare-views``, which passes on release 2.1's own views and
       fails on the planted copies of ``make compare-views-fails``.
       Route-15's views move beyond it, and release 2.2 states the
       interface change (run record release-2.2)

Fault found in release 2.1
--------------------------

One fault of release 2.1's status handshake was found after its release.
Its repair changes ``config_xfer`` alone and adds no feature.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A read cut off after its ``ADDR`` byte sends a status toggle, and a
       full read whose ``ADDR`` byte follows 4 ``clk_ring`` cycles later
       meets that toggle's acknowledge on its way back. The ring side sent
       no toggle of its own while one was waiting, so the full read took
       the older snapshot and returned it as good (``FRAMES`` 0 with a
       frame dropped 12 ``clk_core`` cycles before its ``ADDR`` byte, at
       150 MHz). A first synchronizer flop resolving one edge late gives
       the same result with the acknowledge still in flight.
     - serious
     - A request that meets a toggle in flight waits for its acknowledge
       and then sends a toggle of its own, and the older snapshot is not
       used. The reply carries a snapshot taken after its own ``ADDR``
       byte, or ``NOCORE`` with zero data.
     - ``make status-fails`` (passes on the repair, fails on release
       2.1's ``config_xfer``), and the ``config_xfer`` proof of ``make
       equiv-units`` outside the repaired case
