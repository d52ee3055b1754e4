cts-stub: stock clock tree without the skew schedule
=====================================================

The first clock tree run used the stock tree builder on the placed full-size
database (``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE`` 100), followed by the
post-tree timing repair at both corners with a hold margin of 0.05 ns. The
tree builder put the 16 SRAM clock pins on the same macro tree as the 81
clock gates of ``clk_core`` and balanced them with the registers::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 97 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 308 sinks.

With the SRAMs clocked together with their launching registers, the hold
checks on the macro inputs failed by up to 0.83 ns, as the specification's
section "Skew schedule" predicts for an unscheduled clock (about -0.6 ns with
no offset)::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |  -0.834 | -130.865 | u_core.g_bank[5].u_bank.u_sram.u_macro/A_ADDR[0]
       final |       0 |    1021 |            0 |    +1.1% |   0.050 |   0.000 | u_core.u_stream_in.beat_data[9]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1021 hold buffers.

The fix is the skew schedule of run cts-1: the SRAM clock pins are taken off
the tree before it is built and hung on it afterwards, 0.8 ns ahead of the
register mean.

===========================  ==========  =========
figure                       cts-stub    cts-1
===========================  ==========  =========
hold endpoints before repair  460         35
worst hold before repair      -0.834 ns   -0.106 ns
hold buffers inserted         1,021       35
===========================  ==========  =========
