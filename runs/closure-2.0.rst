closure-2.0: release 2.0 closed at 6.6667 ns by class
=======================================================

Run route-10 is the flow of commit 51da89b, which carries the decisions of
run record trial-2.0, from the RTL to the routed database, followed by the
ECO of commit 02fc5ee on that database. It passed sign-off but missed the
spare reach, so run route-11 rebuilt the block at commit ef3ddf9 with the
spare placement mended. Route-11 is the database of release 2.0.

Classes
-------

Each class of the trial is given below with the change that followed and
where it stood at global route and on the final layout. Every figure is
read by ``scripts/timing_classes.tcl`` with the ``func`` constraints at the
slow corner: at global route from the stored routes, and on route-11's
final database (``make timing-classes``) with sign-off's slow parasitics.
The last row is the flow's own reading and sign-off's.

==================================  ====================  ===============  ==============  ==========
class                               change                trial, GRT       route-10, GRT   route-11
==================================  ====================  ===============  ==============  ==========
``dump_ctrl``, dropped-word count   RTL, swap selects     -0.124 ns, 13    +0.495 ns       +1.069 ns
lanes, operand to product           repair margin         -0.128 ns, 2     +0.200 ns       +0.416 ns
phase accumulators                  repair margin         +0.179 ns, 5     +0.143 ns, 29   +0.411 ns
gate enables                        none                  +0.269 ns        +0.051 ns, 1    +0.368 ns
add to write (SRAM ``A_DIN``)       none                  +0.335 ns        +0.466 ns       +0.965 ns
SRAM read                           none                  +1.329 ns        +1.143 ns       +1.160 ns
flow's worst slack, TNS, sign-off   --                    -0.36, -4.98     -0.07, -0.07    +0.323 ns
==================================  ====================  ===============  ==============  ==========

A count after a slack is the number of endpoints under 0.2 ns where there
are any. On route-11's final layout no endpoint is under 0.2 ns in this
reading, which gives +0.368 ns as the worst; sign-off reads +0.323 ns.

The dropped-word path is gone from the worst paths. The new worst at global
route, the enable of the lanes' clock gate, runs from the FIFO's write
pointer on the ungated register branch (2.35 ns late behind ten balance
buffers) through the FIFO's fill and the dump request to a gate whose clock
pin arrives at 0.87 ns. Its last stage, a sg13g2_nand4_1, took 1.1 ns. The
routed and extracted wires of route-10 met it with the same cells, so the
ECO's repair did not touch it.

ECO
---

The ECO reads the routed database with sign-off's parasitics, so its
figures are close to sign-off's:

============================  ===========  ===========
ECO step                      setup (ns)   hold (ns)
============================  ===========  ===========
routed, before the ECO        +0.166       +0.012
round 1, routed again         +0.168       +0.057
round 2 (7 nets rerouted)     +0.168       +0.057
============================  ===========  ===========

The first ECO on route-10 (route-10a) left one register clock pin at
157.4 ps of slew at the typical corner, over the 150 ps that sign-off
allows, and sign-off failed its ``clocks`` check there::

   FAIL  clocks       20 of 22 items passed, 164 s
        fail slew/func/typ_1p20V_25C: 157.41 ps (at most 150), u_core.g_lane[7].u_lane.product[11]$_DFF_P_/CLK; 1 of 6020 pins over

That register hung on a level-3 net of the lanes' tree, 0.18 pF of wire
with five leaf buffers, 232 um from its driver. The same run also showed
that the long-leaf rule of trial-2.0 took the far registers of a
``clk_rd`` leaf from both sides at once, so their new buffer stood between
them with 0.18 pF of wire again (135 ps). Two changes followed, both in the
ECO:

- ``flow/clock_slew.tcl`` reads the routed database at the typical corner
  in a session of its own and lists every clock pin over 125 ps. Where a
  register or gate clock pin is on the list and its net has other loads, the
  net's slow loads, buffers among them, get a twin of the net's driver at
  their centre (``flow/clock_split.tcl``). On route-10 this took the lane
  register with one leaf buffer, and the clock pins of the bank 5 and bank 7
  gates (149.7 ps).
- A long leaf gives its own buffer only to the registers within 150 um of
  the farthest one.

On route-10 every register clock pin was then under 110 ps at the typical
corner, and sign-off read 107.5 ps; on route-11 it reads 125.7 ps, at a
bank 2 product register, under the 140 ps of the hand-off. The ECO was rerun from the same routed database,
so placement, the tree and the routing before the ECO are route-10's.

Sign-off
--------

``signoff run signoff/karpathos_corr.toml --record`` passed on both runs:
on route-10 at 02fc5ee and on route-11 at ef3ddf9, each with SIGNOFF PASS
and 30 checks (the record check writes, so it does not compare). Route-11's
run::

   PASS  slack        39 of 39 items passed, 704 s
   PASS  clocks       22 of 22 items passed, 792 s
   SIGNOFF PASS karpathos_corr: 30 passed; not applicable: rebuilt, levels, faults, record

=========================  ==========  ==========  ==========  ==========
figure                     route-10    route-11    route-11    route-11
                           slow        slow        typical     fast
=========================  ==========  ==========  ==========  ==========
setup, ``func``            +0.168 ns   +0.323 ns   +1.605 ns   +2.337 ns
setup, ``shift``           +0.706 ns   +1.456 ns   +3.312 ns   +4.346 ns
hold, ``func``             +0.208 ns   +0.185 ns   +0.121 ns   +0.049 ns
mean ``clk_core`` arrival  1.869 ns    1.872 ns    1.172 ns    0.775 ns
=========================  ==========  ==========  ==========  ==========

Hold at the fast corner was +0.057 ns on route-10. Setup in ``shift`` is
below release 1.3's +1.773 ns, since the reset bypass into the ring's
shadow clear is now bounded at 6.0 ns in place of 7.0 ns. On route-11 the
clock-pin slew is 125.7 ps (route-10 107.5 ps), the IR drop 0.069%
(0.83 mV) and the workload's power 40.08 mW.

Spare reach
-----------

Trial-2.0 narrowed the spare grid from 560 to 480 sites to pull clusters
toward the column gap. That was not judged at placement, and on route-10
``make metric-spares`` failed::

   clk_core  4465 registers, farthest 267.1 um from a nand2 spare: u_fifo.storage\[5\]\[18\]$_DFFE_PP_
   clk_rd      89 registers, farthest 255.4 um from a nand2 spare: u_fifo.read_data\[0\]$_DFF_PN0_
   FAIL spare reach: 18 failed

The new pitch put the grid columns into the SRAM keep-outs east of the
FIFO, so the FIFO words lost their nearest clusters. A fixed grid only
moves such holes about. The grid is back at 560 sites, and after the grid
and the unit clusters ``flow/spares.tcl`` adds a cluster beside the
register farthest from any cluster, again and again, until every register
is within 190 um at global placement. On route-11 that added 21 clusters
(80 in all, 1,280 cells, 2.86% of the cell area). On route-11's placement the
farthest register lay 196.6 um from a spare (a buf2). The limit of the
measurement is now the hand-off's 225 um.

Not checked
-----------

- The two readings of global route in trial-2.0 were not reconciled.
- route-10a's database was not kept: the ECO was rerun over it.
