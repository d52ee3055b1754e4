route-15: the release 2.2 layout, and the ways its ECO stopped
==============================================================

Route-15 is the first layout with both release 2.2 changes in its RTL: the
power changes of run record power-3 and the status-read repair in
``config_xfer`` (a read right behind a cut-off status read no longer takes
the older request's snapshot). The flow is trial A7's, with the ECO's
closing rounds as committed after route-14.

The flow took 54 minutes on 8 threads to the finished database without
the ECO. A clean clone of 8a8f34d, built with an empty ``HOME`` beside it,
gave a ``5_2_route.odb`` equal to this one byte for byte. The tree step gave 249 balance buffers in front of early gates
and leaves, and the ``clk_core`` registers from 2.151 to 2.799 ns after
balancing. Global routing had no overflow and the detailed router ended
with no violation. Before the ECO setup was -0.003 ns on one endpoint and
hold +0.044 ns, which is far closer than route-13 and route-14 (-0.93 ns
after their third rounds).

The ECO then stopped eight times, each for a reason of its own, and the
ninth attempt finished. Each fix is a flow change, and each rerun of
``make eco`` starts again from ``5_2_route.odb``. The attempts are tabled
at the end. The finished layout is release 2.2 (run record
release-2.2).

RSZ-0074 in the second round
----------------------------

::

   eco: round 1 routed: setup 0.041 ns (0 ends), hold 0.036 ns (0 ends), slew 0, capacitance 0, fanout 0
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_48694_/Y' and net '_22674_'
     at grid (810000, 579600): found route to 1 pins, expected 3

Net ``_22674_`` of ``stream_in`` has four pins in two adjacent global-route
cells. The resizer, inside the incremental global route, builds the tree of
each net that it changes from the net's global route, and this route did
not reach the loads. The stop repeated in a session of its own started from
round 1's database, and again after a full global route of that database.
Taking the resizer's parasitics from placement instead, outside an
incremental route, failed in two other ways (EST-0104, and a crash in
``repair_timing``), so that path was dropped. The repair now runs each
resizer command again with the net and its cells kept out of that round
(``resize_around`` in ``flow/eco_procs.tcl``). In a separate session the
second attempt resized two cells and inserted one hold buffer, and setup
came to +0.107 ns.

A lane net with every load slow
-------------------------------

::

   eco: round 2 routed, 5 register or gate clock pins over 125 ps: setup 0.109 ns ...
   clock_split: every load of clknet_3_2_0_u_core.g_lane\[0\].u_lane.clk is slow, so a twin would not help
   eco: round 4, 0 of 45334 nets to route again
   eco: round 5, 0 of 45334 nets to route again

A level-3 net of the lane tree drove four leaf buffers and three lane 1
product registers, the farthest 620 um east of its driver, at 137 to 154
ps. Every load was over the target, and the closing rounds had no rule for
that, so rounds 4 and 5 changed nothing. Such a net now gets a twin for its
farthest load and every load nearer to that load than to the driver. On
round 5's database the rule took the two eastern registers.

DRT-0073 in a round with the fill
---------------------------------

::

   eco: round 4 routed, with fill, 1 register or gate clock pins over 125 ps: setup -0.084 ns (2 ends) ...
   clock_split: clock_split_net_57, 1 loads over the slew target moved to clock_split_59
   [ERROR DRT-0073] No access point for clock_split_59/A (sg13g2_buf_8).
   terminate called after throwing an instance of 'std::runtime_error'

The fill took setup from +0.071 to -0.084 ns. The round's new twin stood on
its single load, unlegalized, when the repair asked the incremental global
route for routes. The router found no pin access for it and ended the
session. The closing rounds now legalize their twins before the repair.

RSZ-0074 on eleven nets
-----------------------

With the twins legalized inside the incremental route, the cells that
legalizing moved came back with routes that the tree builder could not
follow, on eleven nets in turn, and the repair stopped after ten. The
closing rounds now route the legal placement afresh (``global_route``)
before they start the incremental route for the repair. On round 4's
database with the fill, this round gave no RSZ-0074, but its repair left
setup at -0.107 ns on the front-end clock gate's enable.

The tree step's setup buffers
-----------------------------

The setup misses that the fill brought were on the ``s_axis_tvalid`` paths
into ``stream_in``'s ``fill_index`` and the front-end clock gate's enable:

::

   s_axis_tvalid (in)         5.173   input delay 2.900 after the reference arrival 2.258
   _48610_/Y (sg13g2_nand2_2) 5.591
   rebuffer20503/X ... rebuffer20493/X (eleven sg13g2_buf_1)   6.820
   u_core.u_stream_in.fill_index[3]/D                          8.203   slack -0.084

The eleven buffers in series came from the setup repair of the tree step
(``Inserted 15 buffers`` in its log), which buffers on estimated wires. No
later repair took them out, and the hold slack through them was +0.676
ns. The ECO now takes out every ``rebuffer*`` cell ahead of its first
repair, and its own repair buffers again where the routed timing needs it.
Round 1 then repaired to +0.367 ns instead of +0.246 ns, and routed at
+0.160 ns instead of +0.041 ns.

A slow level-1 net under the fill
---------------------------------

With the fill in, the twin of a slow leaf hangs one more load on that
leaf's input, a level-1 net of ``clk_core`` that already carries four leaf
buffers over about 1,200 um of wire. Its buffer inputs reached 168 to 256
ps, and the twin's own register and gate pins stayed over 125 ps. Where
the driver above a slow twin is a ``sg13g2_buf_8``, it now becomes a
``sg13g2_buf_16`` in place of another twin, and the nets below it wait for
that round's result.

Shorts over an SRAM in a closing round
--------------------------------------

Attempt 7 (up to 40 nets kept out of a repair) repeated attempt 6 through
round 6, with the same figures. Its round 6 routing then ended with 16
violations after 64 iterations of the detailed router, all shorts of
``clknet_0_clk_core`` to ``VDD`` and ``VSS`` on Metal5 over bank 4's
SRAM::

   violation type: Short
     srcs: net:VSS net:clknet_0_clk_core
     bbox = (844.9600, 899.0600) - (845.1600, 901.0600) on Layer Metal5

Round 6 had given the ``clk_core`` root a new load: a twin of the level-1
buffer, legalized at (818, 1038) in the channel above bank 4, while the
root buffer stands at (1238, 739) below it. The round's global route
(``global_route``) wrote guides for that net that reached only its three
old pins. A probe in a session of its own showed why: the global route of
a routed database routes only the nets that have no wire (``Routed nets:
2``, the twins' new output nets), and keeps the old route of every other
net. With the root's wire taken out first, the same global route took it
up the column gap at x = 1303 um and west along the channel to the twin.
The detailed router, without a guide to the twin, had gone straight over
the SRAM, where Metal5 carries the macro's supply straps. The closing
rounds now take the wire off every net that the twins and their
legalizing changed before the global route, and a round that leaves
routing violations stops the flow. Attempt 7 was stopped in round 7,
where its repair had kept twelve nets out after RSZ-0074.

EST-0104 in the same session
----------------------------

Attempt 8, with the wires taken out, stopped in round 6 (setup -0.009 ns
after round 5) as soon as its repair began::

   [ERROR EST-0104] inconsistent parasitics state

Probes from round 5's database with the fill, each in a session of its
own, ran the round's steps and the repair:

========================================================  ======================================
before the round                                          repair
========================================================  ======================================
fresh session, wires out, ``global_route``, incremental   repaired, setup +0.028 ns
the same with ``estimate_parasitics -global_routing``     RSZ-0074 on 40 nets, stopped
an incremental route started and ended first              repaired, setup +0.028 ns
``estimate_parasitics -placement`` first                  EST-0104
========================================================  ======================================

So the resizer's parasitics keep a state from round to round that a fresh
session does not have, and with it the repair stops on routes it cannot
follow (RSZ-0074) or on EST-0104. Which step of the earlier rounds leaves
that state was not traced. Each closing round now runs in a session of its
own on the database that the round before wrote (``flow/eco_round.tcl``),
and the ECO and the filler cells are steps of their own (``flow/eco.tcl``,
``flow/fillcell.tcl``).

Attempts
--------

Each attempt is ``make eco`` from the same ``5_2_route.odb``. Setup and
hold are the ECO's own figures at the slow and fast corners, with the fill
as grounded metal once it is in.

=======  ===================================  ====================================================
attempt  flow change before it                where it ended
=======  ===================================  ====================================================
1        none (release 2.2 scripts)           round 2, RSZ-0074 on ``_22674_``
2        repair runs again without the net    rounds 4 and 5 changed nothing, stopped by hand
3        twin for the farthest slow loads     round 5 with fill, DRT-0073 on an unlegalized twin
4        twins legalized before the repair    round 5 with fill, RSZ-0074 on eleven nets
5        fresh global route after legalizing  round 5 with fill, setup -0.087 ns, RSZ-0074 on
                                              eleven nets again in the same session
6        tree-step buffers taken out,         round 6 with fill: no slow clock pin, setup
         ``sg13g2_buf_16`` above a slow twin  -0.080 ns (2 ends), hold +0.001 ns; round 7's
                                              repair stopped at the tenth net with RSZ-0074
7        up to 40 nets kept out               round 6 left 16 shorts of the ``clk_core`` root over
                                              an SRAM, stopped by hand in round 7
8        changed nets lose their wires        round 6, EST-0104 as its repair began
         before the round's global route
9        each closing round in a session of   finished after round 4 with the fill: no slow clock
         its own (2d89b95)                    pin, setup +0.071 ns, hold +0.038 ns
=======  ===================================  ====================================================

Attempt 6 by round:

=====================  =========  ========  ================  =============
round                  setup      hold      slow clock pins   nets routed
=====================  =========  ========  ================  =============
before the ECO         -0.003 ns  +0.044    not read          none
1, routed              +0.160 ns  +0.005    not read          448
2, routed              +0.160 ns  +0.052    2                 11
3, routed              +0.161 ns  +0.028    0                 3
3, with fill           +0.065 ns  +0.033    1                 none
4, with fill           +0.065 ns  +0.033    1                 3
5, with fill           +0.007 ns  +0.038    1                 5
6, with fill           -0.080 ns  +0.001    0                 22
=====================  =========  ========  ================  =============

Attempt 9 by round, the finished ECO (log ``5_eco.log``):

=====================  =========  ========  ================  =============
round                  setup      hold      slow clock pins   nets routed
=====================  =========  ========  ================  =============
before the ECO         -0.003 ns  +0.044    not read          none
1, routed              +0.160 ns  +0.005    not read          448
2, routed              +0.160 ns  +0.052    2                 11
3, routed              +0.165 ns  +0.032    0                 3
3, with fill           +0.070 ns  +0.037    1                 none
4, with fill           +0.071 ns  +0.038    0                 3
=====================  =========  ========  ================  =============

Attempts 6 and 9 agree through round 2. From round 3 on, the twins' nets
are routed afresh, and the twin of ``clknet_leaf_0_clk_core`` made in round
4 cleared its slow gate pin at once (attempts 6 to 8 needed a
``sg13g2_buf_16`` and two more twins and still missed setup).

Left open
---------

- Which step of the earlier rounds leaves the resizer's parasitics in the
  state that gives RSZ-0074 and EST-0104 within one session was not
  traced. The rounds no longer share a session, so the flow does not meet
  it, but ``resize_around`` still keeps a net with RSZ-0074 out of a
  repair, which can leave a path on it unrepaired.
- The ECO's round 1 still repairs before its twins are legalized. It did
  not stop there on this layout.
- A twin stands at the middle of its loads, and where those lie either side
  of a row of SRAMs its input net goes round the row, as the ``clk_core``
  root's did in attempts 7 and 8.
