margins-1: skew and shift setup restored at their causes
========================================================

Release 1.1 (run route-8) met both limits with little to spare: skew
outside the schedule 0.594 ns at the slow corner against 0.6 ns, and setup
in shift mode +0.015 ns. The hand-off asks for at most 0.55 ns and at least
+0.10 ns. We traced both to their causes on route-8's database and fixed
them in the flow, and run route-9 rebuilt the block with the fixes and the
spare cells (record spares-1).

Skew
----

We read every ``clk_core`` register's arrival on route-8's final database
with sign-off's slow parasitics (the clock report's reading) and traced
each one up to its clock gate. The latest registers sit behind the
control gate of ``dump_ctrl`` (68 registers, 2.306 to 2.355 ns), which the
tree builder hung behind five of its own delay buffers. The 82 registers
more than 0.55 ns ahead of them hang from three gates, none of them a
control gate of release 1.1:

===========================  =========  ===============  ===============  ======
gate                         registers  all of the gate  early, 0.55 ns   leaves
===========================  =========  ===============  ===============  ======
``u_core.u_front_gate``      454        1.772 to 2.178   61               10
``g_bank[5]`` bank gate      80         1.761 to 2.166   15               3
``g_bank[4]`` bank gate      80         1.791 to 2.166   6                2
===========================  =========  ===============  ===============  ======

The flow already delays early leaves after global routing
(``flow/clock_balance.tcl``). It scaled the spread that global routing
reads by 0.84, the ratio that route-4 showed for the whole skew, so a leaf
counted as early only beyond 0.595 ns. On route-8 the leaves that it left
alone kept their lead through extraction (clkbuf_4_9 of bank 5: under
0.595 ns at global route, 0.594 ns after extraction), so the scale held
for the latest branch but not for them. The ECO then left all 76 early
registers alone, because it only delayed registers when 20 or fewer were
early.

We changed both steps and kept the target at the tree:

- ``flow/clock_balance.tcl`` first looks at each gate. Where every register
  behind a gate is early, whole delay stages go in front of the gate's
  clock pin, as many as its latest register can take without passing the
  latest of the clock. Leaves then get what is still missing, up to four
  stages (two before). The scale of 0.84 stays.
- The ECO reads the routed tree with sign-off's slow parasitics, groups
  the registers that are more than 0.5 ns ahead of the latest (0.55 before)
  by their leaf, and puts one delay buffer in front of each such leaf, or in
  front of the early registers of a leaf where only some are early. The
  rule that gave up above 20 registers is gone: it was meant to keep the
  ECO from rebuilding the tree, which delaying whole leaves does not.

We judged the balance step at global route on route-8's placement (trials
t1 to t3, flow of this record without the spare cells):

=====  ==========================================  ==============  ===============================
trial  balance step                                delay buffers   registers after, global route
=====  ==========================================  ==============  ===============================
t1     no scale, target 0.45 ns, leaves only       1,102           not read
t2     scale 0.84, target 0.5 ns, leaves only      524             2.288 to 2.910 ns
t3     t2 with stages in front of gates first      234             2.288 to 2.910 ns
=====  ==========================================  ==============  ===============================

At about 5 uW a buffer at full load (estimate), t1 would have added about
4 mW, where route-8 left 1.3 mW under the full-load limit, so it was
dropped. t3 reaches the spread of t2 with less than half the
buffers and went into route-9.

On route-9 the balance step put 6 stages in front of 4 gates and 245 in
front of leaves (251 buffers against 304 on route-8). After routing, the
ECO found 569 registers more than 0.5 ns ahead, 512 of them the FIFO words
on 64 leaves of ``u_fifo.storage_clk``, and delayed 78 whole leaves and
the early registers of 4 others. Global routing had read those leaves
within the target, so the estimate there is still not good enough to
balance on alone, and the ECO's leaf rule is what brings the skew under
0.55 ns.

Shift setup
-----------

The slowest shift path of route-8 ran from ``rst_ring_n`` through the
bypass of the ring's reset synchronizer, which ``test_mode`` selects, into
the shadow clear of ``config_regs``. The clear (``rst_n & !cleared``)
selects zero at the D input of every shadow register, about 1,300 loads.
In sign-off's shift mode the path is bounded by the 7.0 ns reset bound:

::

   rst_ring_n (in)                   0.070
   input7542/X (sg13g2_buf_1)        0.482   76 fF
   _52699_/Y (sg13g2_nand2_2)        1.175   bypass select, 129 fF
   _28005_/Y (sg13g2_nor2b_1)        1.516   clear
   place16818 .. place16813 (buf_1)  3.590   five buffers in a chain
   _28051_/Y (sg13g2_nor2b_1)        4.221
   place16534 .. place16530 (buf_1)  6.594   five buffers in a chain
   shadow_rate[41] D, setup 0.387    slack +0.015 ns

The flow's constraints held ``test_mode`` at 0, as functional mode does,
so the flow never timed this path. Placement repair had built the clear's
fanout as chains of the smallest buffer, and nothing after it looked
again. The flow's constraints (``flow/flow.sdc``) now leave ``test_mode``
free, so both settings of the bypass are timed, and bound the reset pins
at 6.5 ns, keeping 0.5 ns of sign-off's 7.0 ns for extraction. The bound
of the specification stays at 7.0 ns. At the tree step of trial t1 the
path read -0.785 ns against 6.5 ns, and repair sized the chain up and
closed it.

Results
-------

Figures from ``make metric-clocks`` and the sign-off run of each database,
at the slow corner.

==========================================  ==================  ==================
figure                                      route-8             route-9
==========================================  ==================  ==================
skew outside the schedule, ``clk_core``     0.594 ns            0.397 ns
insertion delay, ``clk_core``               2.355 ns            2.148 ns
insertion delay, ``clk_rd``, ``clk_ring``   1.255, 1.562 ns     1.355, 1.458 ns
SRAM offsets against -0.800 ns              -0.802 to -0.817    -0.775 to -0.841
clock-pin slew, typical                     140.2 ps            146.0 ps
setup, shift                                +0.015 ns           +1.773 ns
setup, func                                 +0.315 ns           +0.236 ns
hold, fast                                  +0.055 ns           +0.054 ns
balance buffers, global route               304                 251
ECO clock delays                            0                   82
hold buffers                                66 (0.15%)          162 (0.35%)
idle over full load                         7.43%               7.14%
==========================================  ==================  ==================

Both margins are met at their causes: 0.397 ns against 0.55 ns, and +1.773
ns against +0.10 ns. The worst shift path is still the ring's clear, now
with 1.8 ns to spare.

Not checked, and weak
---------------------

- The skew rests on the ECO's leaf rule. Global routing misjudged the FIFO
  word leaves on route-9, and we did not find out why.
- The clock-pin slew at the typical corner rose to 146.0 ps (at
  ``u_read_reset.first`` of ``clk_rd``) against the 150 ps limit. We did
  not trace the change.
- Setup in functional mode fell from +0.315 to +0.236 ns, on a phase
  accumulator path of the phase bank.
