cts-buffers: smaller tree buffers
=================================

The clock trees of route-3b are built of sg13g2_buf_16 alone, which the tree
builder picks when it is given no buffer list. The idle power record power-1
found that a sg13g2_buf_16 takes about 20 uW at 137.5 MHz inside the cell,
whatever it drives, and that the always-on parts of the trees are most of the
idle power. We built the tree twice more on the placement of place-1, with
``CTS_BUF_LIST`` set to sg13g2_buf_8 and to sg13g2_buf_4, and compared the
three at the typical corner with placement estimates and the default
activity (every clock net toggling, so gated branches count as open).

=================================  ==============  =============  =============
figure (place-1, typical)          sg13g2_buf_16   sg13g2_buf_8   sg13g2_buf_4
=================================  ==============  =============  =============
tree buffers                       1,607           1,601          1,602
clock group of report_power (mW)   22.7            14.4           10.2
clk_core arrival, min (ns)         0.732           1.058          1.577
clk_core arrival, mean (ns)        1.581           1.638          2.116
clk_core arrival, max (ns)         1.723           1.789          2.396
clk_ring arrival, max (ns)         1.156           1.124          1.427
clk_rd arrival, max (ns)           1.277           1.197          1.297
=================================  ==============  =============  =============

These arrivals are the typical corner's, before routing. The route-3b tree
(sg13g2_buf_16) reached 2.19 ns at the slow corner after routing, 1.27 times
its 1.723 ns here, so sg13g2_buf_4 would come to about 3.0 ns against the
limit of 2.7 ns, and sg13g2_buf_8 to about 2.3 ns. sg13g2_buf_8 saves 8.3 mW
of the clock group at this activity. The tree is built of sg13g2_buf_8 from
run route-4 on (``CTS_BUF_LIST``).

The same trials ran the new step ``flow/clock_leaves.tcl`` after the tree.
It moved 10 leaf buffers of banks 2 to 5 across an SRAM row to the centre of
their registers (184 to 343 um) and split the one buffer over the fanout
limit, the root of ``u_core.u_dump_ctrl.queue_clock`` with 16 loads, into two
of 8. Legalization moved no cell more than 6.2 um afterwards.
