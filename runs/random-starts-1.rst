random-starts-1: gate-level runs from random starts
===================================================

Release 2.0's gate-level runs of the three extra benches passed from all
ones and three random starts, and some other starts failed, one of them with
wrong dump data. We ran the benches of release 2.0 and then the changed
benches from 16 named starts (``+verilator+rand+reset+2
+verilator+seed+N``, N = 1 to 16) on run route-11's synthesized and final
netlists, with cells from the typical Liberty and no delays, and traced every
failing start.

Cause
-----

The Liberty gives each flop a level clear (``clear : "!RESET_B"``), but the
model that Yosys writes from it acts on edges only::

   always @(posedge CLK, posedge _1_) if (_1_) IQ <= 1'h0; else IQ <= D;
   assign _1_ = ~RESET_B;

The release 2.0 benches drove the reset pins low at 0.002 ns or 0.1 ns,
before any clock edge. Where a synchronizer's second flop started at 0,
``core_rst_n`` was low from time zero and never fell, so a flop cleared by
it saw no edge of its clear. The count gate of ``stream_in`` (enable
``end_event | close``) stays closed through reset, so its 94 flops
(``frame_count``, ``channel_count``, ``integrations``, ``dropped_frames``,
``discarded_frames``) kept their start values. In silicon the level clear
clears them. On the wake-up bench, ``test=first_frame``, start seed9, on the
synthesized netlist, ``core_rst_n`` is 0 from 0 ns, ``count_clock`` never
pulses and ``frame_count`` is still 966 when the reset is released at
619.5 ns. With the new sequence ``core_rst_n`` rises at 6.2 ns, falls at
299.1 ns, and ``frame_count`` goes to 0.

Failing starts of release 2.0
-----------------------------

15 of 128 runs failed on each netlist, the same starts with the same values
on both:

=================  =========  ===================================================  =================================
bench              start      first wrong registers (value at first read)         first failing line
=================  =========  ===================================================  =================================
wake-up, 6 runs    seed9      ``integrations`` 50848, ``dropped_frames`` 63098,    STATUS read ``c6a00000``,
                              ``discarded_frames`` 35357, ``frame_count`` 966      expected 0
wake-up, 6 runs    seed10     ``integrations`` 29595, ``frame_count`` 379          STATUS read ``739b0000``,
                                                                                   expected 0
saturation         seed8,     ``frame_count`` 81, 894, 262 against 3 at L = 1     ``dump never held word 1 on
                   15, 16                                                          m_axis``
=================  =========  ===================================================  =================================

No back-pressure run failed from the 16 starts. From starts 17 to 300 the
release 2.0 back-pressure bench failed 40, on both netlists: 30 with missing
dumps, 2 with a stray word and 8 with wrong dump data. Seed294 is the run
with wrong data in mid-dump (``dump 0 word 288 ... is 00000175, expected
00000182``): ``frame_count`` started at 1, so the first integration closed
after 43 frames in place of 44. In all 40 the count-gate flops held their
start values just before release. In some, 14 to 22 flops of the
``m_axis_tdata`` register were also uncleared, which nothing judges while
``tvalid`` is low. No failing start traced to the design, so the RTL is
unchanged.

Change
------

Each bench holds the three reset pins high for six ``clk_ring`` edges, more
than any synchronizer's depth, and asserts them 3 ns after a ``clk_ring``
edge. Under ``RESET_NET_CHECK``, which ``scripts/gatesim_extra`` defines,
it requires each of the seven internal reset nets (``core_rst_n``,
``read_rst_n``, ``ring_rst_n``, ``ring_up_at_core``, ``read_up_at_core``,
``core_up_at_ring``, ``core_up_at_read``) to go from 1 to 0 with an edge of
its own clock at most two periods before. The nets have the same names in
the RTL and both netlists, and every asynchronous clear of both netlists
traces through buffers to one of the three synchronizer nets. Sign-off's
mutant flow renames internal nets, so the check is compiled only under the
define. ``+power_up`` holds the pins low from time zero and records nets
that never fall. ``+held_high=PIN`` never asserts a pin, the bad input::

   BENCH FAIL 1092.8 ns: reset net read_rst_n not seen to fall with clk_rd running

The release 2.0 back-pressure bench under the new script fails 17 of 17 runs
with ``no line says that every reset net fell``.

Results
-------

=========================================  ===================  ===================
runs                                       ``1_2_yosys.v``      ``6_final.v``
=========================================  ===================  ===================
16 starts x 8 cases, and 3 power-up runs   131 of 131 pass      131 of 131 pass
                                           (187 s)              (230 s)
reset nets seen to fall, 128 runs          7 of 7 in each       7 of 7 in each
new benches, starts 17 to 300              0 failures           0 failures
power-up, seed1, each bench                pass, 6 of 7 nets    pass, 6 of 7 nets
                                           without a fall       without a fall
power-up, starts 1 to 300                  49, 42 and 40 fail   the same starts
=========================================  ===================  ===================

The power-up case stays a limit of the models: from 300 starts the wake-up,
saturation and back-pressure benches fail 49, 42 and 40, and every failing
start had ``core_rst_n`` without a fall and the count-gate flops at their
start values. No start in which ``core_rst_n`` fell failed. The recorded
power-up run is seed1, which passes.

Sign-off's bench check (17 of 17) and coverage and mutants (lines 99.6%,
branches 99.2%, mutants 27 of 30 and 20 of 20, the same three survivors)
pass with the changed benches, and ``make backpressure-fails`` and ``make
gatesim-extra-fails`` still fail as they must.

Not checked
-----------

- Sign-off runs the extra benches on the RTL without the reset-net check.
- The check watches the seven root nets, not each buffered branch.
- The design runs about 300 ns from its random start before the pins fall,
  and that stretch is not judged.
