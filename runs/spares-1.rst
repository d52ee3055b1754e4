spares-1: spare cells for metal-only fixes
==========================================

Release 1.1 (run route-8) had no spare cells, so a late functional fix
would have needed new base layers. Route-9 carries 59 clusters of spare
cells, designed in *Karpathos-CORR specification*, section "Spare cells":
two-input NAND and NOR, two inverters, an AND-OR-invert, an OR-AND-invert,
a 2:1 mux, an XOR, a sg13g2_buf_2 and two of the block's own scan
flip-flops with asynchronous reset, with their tie cells. Inputs are tied,
outputs open. Gates and ties are dont_touch, and the flip-flops stay off
the clock tree by their tied clock pin and off the scan chains because they
are made after stitching.

Count and area
--------------

``flow/spares.tcl`` makes them after global placement, 48 clusters on a
grid of 38 rows by 560 sites and 11 at the control units (stream input,
commit crossing, slot sequencer, dump control, bank control in each
channel and column, readout FIFO, readout and ring node):

::

   spares: 59 clusters, 48 on the grid and 11 at control units, 944 cells,
           14666 um2, 2.11% of 693660 um2 of standard cells

With the tree, repair and ECO cells of route-9 the 14,666 um2 are 1.94% of
the 757,140 um2 of standard cells. Every later stage counted them
(``flow/spare_count.tcl``), and none lost or resized one:

::

   spares: 944 cells of 59 clusters present after detailed placement
   spares: 944 cells of 59 clusters present after clock tree
   spares: 944 cells of 59 clusters present after global route
   spares: 944 cells of 59 clusters present after detailed route
   spares: 944 cells of 59 clusters present after timing ECO
   spares: 944 cells of 59 clusters present after fill

The count stops the flow on a missing or resized spare, or on an input
that left its tie net. That was seen on a placed copy with a swapped
master and a deleted flip-flop, and in the rehearsal below, on the used
buffer.

Reach
-----

The limit is 230 um: at that distance the weakest spare (sg13g2_o21ai_1)
drives twice the wire in 1.49 ns at the slow corner with the late derate,
within the 1.5 ns that 97% of route-8's register inputs have to spare.
``make metric-spares`` on route-9's final database gives, in um:

=======  ==========  ========  ==========
kind     clk_core    clk_rd    clk_ring
=======  ==========  ========  ==========
nand2    217.8       208.4     205.9
nor2     226.0       206.0     205.1
inv      217.9       208.5     202.8
a21oi    221.5       196.0     201.5
o21ai    219.3       196.6     203.9
mux2     227.5       202.0     203.9
xor2     228.7       188.6     210.7
buf2     225.5       189.9     206.6
flop     217.3       186.0     198.0
=======  ==========  ========  ==========

The farthest registers are a bank 4 product register in channel B beside
the column gap (``clk_core``), a readout word register at the east edge
(``clk_rd``) and a shadow rate register (``clk_ring``). The reach is met
by 1.3 um. On the global placement of route-8 it was 188 to 220 um
(estimate), and denser grids of up to 150 clusters left ``clk_core`` at
about 195 um, since the column gap takes no cells. ``make
check-spares-fails`` takes cluster 7 out of a copy of the final database,
and the check then fails with ``spare cluster 7 is missing`` and a
``clk_core`` reach of 322 um.

The hand-off list, ``constraints/spare_cells.csv``, is written by ``make
spare-list`` from the final database: 944 cells, 752 of them nearest to a
``clk_core`` register, 174 to a ``clk_ring`` register and 18 to a
``clk_rd`` register.

Sign-off and the other checks
-----------------------------

Sign-off needed no entry for the spares and passed with 29 checks
(structure, equiv, rtl, crossings and gatesim among them). The placement
check (``scripts/check_placed.tcl``) and the floorplan check accept
unclocked registers and registers off the chains only under the prefix
``spare_``, and count them (118 spare flip-flops). ``make reset-race``
counts 413 delay paths a corner that Icarus cannot match, from the second
input of spare gates whose inputs share one tie net, and fails on any
other.

Rehearsal
---------

``make rehearsal`` joined the input of ``spare_30_buf2`` to a ``clk_ring``
net 2.4 um away on a copy of route-9 and routed it in metal alone (run
record rehearsal-1). Detailed routing took 821 s at 4 threads and left no
marker. Sign-off with the base layers frozen passed every check but the
record, which has no row for the unreleased configuration: ``frozen``
passed 7 of 7 items with no cell added, removed, resized or moved, and 517
nets rerouted.

Weak points
-----------

- The reach margin is 1.3 um.
- The readout cluster sits at the centre of ``u_stream_out``'s flip-flops,
  which lie in two groups about 800 um apart, so it is near neither. The
  18 spares counted near ``clk_rd`` registers come from grid clusters.
- A fix must clear dont_touch on the tie net and the gate that it uses.
  Each later ``global_connect`` prints about 830 warnings (ODB-0383) for
  the dont_touch spares, which are harmless.
- The spare count in the final report stops on a used spare. The fix that
  uses one must tell the count which spares it takes.
