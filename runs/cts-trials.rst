cts-trials: tree builder settings
==================================

With the SRAM clock pins taken off ``clk_core`` (``flow/pre_cts.tcl``), we
built the tree on the placed database with three settings of the tree builder
and measured each with ``scripts/metrics/clock_report.tcl`` at the slow
corner, with parasitics estimated from placement. Every trial clusters at most
8 sinks, the kit's fanout limit. The SRAM pins were not yet hung on the tree,
so the offsets were not measured here.

=====================================  ==========  =======  ===========  ===========
setting                                clk_core    clk_core  clk_rd       clk_ring
                                       insertion   skew      insertion    insertion
=====================================  ==========  =======  ===========  ===========
buffers every 100 um (as cts-stub)     2.663 ns    0.519 ns  1.606 ns     1.710 ns
buffers every 150 um                   2.495 ns    0.499 ns  1.601 ns     1.540 ns
buffers every 200 um                   2.356 ns    0.567 ns  1.597 ns     1.550 ns
every 200 um, clusters of 100 um       2.298 ns    0.391 ns  1.597 ns     1.550 ns
=====================================  ==========  =======  ===========  ===========

The stock setting leaves only 37 ps to the 2.7 ns limit before routing, so the
flow takes the last row (``CTS_BUF_DISTANCE`` 200, ``CTS_CLUSTER_DIAMETER``
100). The skew in the table is that of all register clock pins outside the
schedule. Its earliest pins are the synchronizers and the control on the
ungated branch (``u_corr_ctrl.queue``, ``u_padded_sync``), which the tree
builder balances only coarsely against the branches behind the clock gates.
