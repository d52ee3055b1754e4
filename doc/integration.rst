Karpathos-CORR integration notes
================================

Karpathos-CORR is delivered as one hardened block, ``karpathos_corr``,
with its GDS, LEF, Liberty, netlist, SPEF and the SDC of both modes. This
note gives what a chip integrator needs beyond *Karpathos-CORR interface*.

Clocks
------

====================  ==========  ===========================================
clock                 period      source
====================  ==========  ===========================================
``clk_core``          7.2727 ns   clock pad, driven as by sg13g2_buf_8
``clk_rd``            10 ns       second pad, asynchronous
``clk_ring``          50 ns       board controller, asynchronous
scan clock            40 ns       all three clock ports in scan shift
====================  ==========  ===========================================

The three clocks are asynchronous to each other. Inside the block every
crossing is a synchronizer or data qualified by one, and the SDC bounds
each crossing with ``set_max_delay -ignore_clock_latency 7.0`` and a hold
false path. The chip SDC should keep these bounds and must not put the
clocks in exclusive or asynchronous groups, which would remove them.

The 16 SRAM clock pins inside the block are clocked early on a skew
schedule (``constraints/skew_schedule.csv``). This is internal to the
block, and the port timing below already allows for it.

Port timing
-----------

Port budgets count from the mean arrival of each clock at the block's
registers, so the chip's clock tree must deliver the clock at the block
port with the insertion delay that the block's Liberty view gives.

=============  ==========  ===========  ==================================
ports          edge        clock        budget, input and output
=============  ==========  ===========  ==================================
``s_axis_*``   west        clk_core     2.9 ns
``m_axis_*``   east        clk_rd       5.0 ns, 50 fF load on outputs
``ring_*``     north       clk_ring     20 ns
``clk_*``,     south                    asynchronous resets, 7.0 ns bound
``rst_*``
``scan_*``,    south       scan clock   10 ns in shift
``test_mode``
=============  ==========  ===========  ==================================

Resets
------

Each reset pin may be asserted at any time and released at any time. The
block synchronizes the release in each domain. Each reset must be held for
its minimum length (400 ns for ``rst_core_n`` and ``rst_ring_n``, 80 ns
for ``rst_rd_n``) with all three clocks running. The readout serializer
should share ``rst_rd_n`` so that a cut dump is not mistaken for a whole
one on its side.

Scan
----

Twelve chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` on ``clk_core``,
``scan_in[10:8]`` on ``clk_ring`` and ``scan_in[11]`` on ``clk_rd``. In
shift, ``test_mode`` and ``scan_en`` are both 1 and all three clock ports
carry the scan clock. ``test_mode`` hands every reset straight to its pin
and ``scan_en`` opens every clock gate. No chain mixes clock domains, so
the chains need no lockup latches at the chip level either, as long as
each is driven from one scan clock.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on TopMetal1 vertical straps,
with the grid on Metal5 and TopMetal1 inside. TopMetal2 is free for the
chip's grid, which should connect to every TopMetal1 strap. The SRAM array
supply joins ``VDD`` inside the block. Signals use Metal1 to Metal5 only.
The static IR drop inside the block is held within 3% of the supply, fed
from the TopMetal1 straps, so the chip grid's own drop comes on top of it.
