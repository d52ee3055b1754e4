cts-1: clock trees with the skew schedule
==========================================

The SRAM clock pins are taken off ``clk_core`` before the tree is built
(``flow/pre_cts.tcl``), so that the tree builder balances only the registers
and the clock gates. Each of ``clk_core``, ``clk_rd`` and ``clk_ring`` gets a
tree of its own, with leaves of at most 8 sinks, buffers every 200 um and
clusters of at most 100 um (run cts-trials). After the tree,
``flow/sram_clock.tcl`` hangs the pins back on:

- the mean late arrival of the ``clk_core`` registers is read at the slow
  corner, and the target is that mean plus the planned offset of the skew
  schedule (-0.8 ns), scaled by the 5% late derate,
- the two macros that face each other across a channel form a pair, and one
  sg13g2_buf_8 between them drives their four clock pins,
- the candidates are the nets of the ungated ``clk_core`` tree with fewer than
  8 loads, within 900 um of the pair. The six that a delay model ranks best are
  connected in turn, and the one whose measured arrival lands nearest the
  target is kept.

The constraints are then read again with propagated clocks, and timing is
repaired at the slow and fast corners with a hold margin of 0.05 ns.

=================================  =========  ==========
figure (slow corner)               cts-stub   cts-1
=================================  =========  ==========
hold endpoints before repair       460        35
worst hold before repair           -0.834 ns  -0.106 ns
hold buffers inserted              1,021      35
setup WNS after repair             not read   +0.115 ns
=================================  =========  ==========

Clock figures from ``scripts/metrics/clock_report.tcl``, first on the tree
database with parasitics estimated from placement, then on the routed database
of route-1 with the flow's extracted parasitics:

=====================================  ===============  ================
figure                                 cts-1, placed    route-1, routed
=====================================  ===============  ================
clk_core register mean                 2.162 ns         1.908 ns
clk_core insertion                     2.367 ns         2.550 ns
clk_core skew outside the schedule     0.429 ns         0.961 ns (over)
clk_rd insertion, skew                 1.597, 0.242 ns  1.298, 0.074 ns
clk_ring insertion, skew               1.550, 0.231 ns  1.325, 0.152 ns
SRAM offsets, banks 0 and 2            -0.925 ns        -0.696 ns
SRAM offsets, banks 1 and 3            -0.702 ns        -0.652 ns
SRAM offsets, banks 4 and 6            -0.830 ns        -0.833 ns
SRAM offsets, banks 5 and 7            -0.890 ns        -0.783 ns
hold buffers (share of cell area)      0.07%            not read
=====================================  ===============  ================

Every offset is within 150 ps of the planned -0.8 ns on both databases, banks
1 and 3 by only 2 ps after routing. At the fast corner the offsets shrink to
-0.23 to -0.36 ns after routing, against about -0.42 ns in the specification's
estimate, and hold repair covers the SRAM inputs there. The skew after routing
is the subject of route-1.
