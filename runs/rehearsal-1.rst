rehearsal-1: a metal-only ECO through a spare buffer
====================================================

Karpathos-CORR carries 59 spare clusters from run route-9 on. Before a
real functional fix has to go through them, we rehearsed the whole
metal-only path on a copy of route-9's final database. One spare
buffer's input was moved from its tie net to a live signal net, its
output was left open, and the block was routed again in the metal
layers alone. The function does not change, and the net gains one load.
The copy then went through the final report, the GDS and a full
sign-off run with the base layers frozen against route-9. The result is
not released.

The run is ``make rehearsal``. It copies route-9's ``6_final`` database,
SDC and SPEF into the ``rehearsal`` flow variant, runs
``eco/rehearsal/connect_spare.tcl`` there, runs the flow's
``do-6_report do-gds`` on that variant and then sign-off with
``signoff/karpathos_corr_rehearsal.toml`` into
``build/signoff/rehearsal``. OpenROAD runs with 4 threads throughout.

The change
----------

The script picks the net by query on route-9's extraction, scaled to the
slow and fast corners as sign-off scales it, and with the flow's SDC.
The rules are:

- The net belongs to ``clk_ring`` logic (50 ns period). It is driven by
  a ``clk_ring`` register or by a gate in that register's fanout.
- Every startpoint and endpoint of the net is a ``clk_ring`` register.
  Because of this, no crossing and no synchronizer stage gains a load.
- The net has one to three loads. None of them is a scan, reset, clock
  or clock-gate pin, a port or a macro pin.
- The net keeps at least 10 ns of setup and 0.2 ns of hold slack at
  both corners.
- Among the nets that pass, the one closest to the tied input of a
  ``spare_*_buf2`` is taken.

On route-9, 101,362 pairings of a net and a spare buffer passed. The
closest was:

====================  ===================================================
item                  value
====================  ===================================================
net                   ``_01286_``
driver                ``_27406_/Y`` (sg13g2_a221oi_1)
load                  ``_27437_/A2``
startpoints           12 ``clk_ring`` registers: ``u_ring_node.access_address[7:0]``,
                      ``u_config_xfer.snapshot[26]``, ``snapshot[58]``,
                      ``snapshot_ready``, ``u_config_regs.shadow_length[6]``
endpoint              ``u_ring_node.access_address[6]`` (D)
slack before          setup 42.632 ns, hold 0.489 ns (worst of both corners)
spare                 ``spare_30_buf2`` (grid cluster 30), 2.4 um from the net
tie net               ``spare_30_low_3``. Its other load (``spare_30_xor2/A``) stays.
====================  ===================================================

The script clears dont_touch on ``spare_30_buf2`` and ``spare_30_low_3``
and moves ``A`` from the tie net to ``_01286_``. It sets dont_touch on
both again afterwards. The order of the commands is
``global_route -start_incremental``, the reconnection,
``odb::dbWire_destroy`` on both nets, ``global_route -end_incremental``
and ``detailed_route``. No placement command runs. Before it writes
``6_1_fill.odb``, the script checks that every instance keeps its
master, location, orientation and status.

Steps and times
---------------

The times below are wall times for rehearsal-1 on route-9. Other jobs
shared the 15-core machine, and the load average was between 11 and 17
during the rerun, so an idle machine may be faster.

===================================  ============  ==========================================
step                                 wall time     result
===================================  ============  ==========================================
load database and SDC                1.0 s
read and scale base SPEF             10.8 s
choose net and spare                 8.3 s         ``_01286_`` to ``spare_30_buf2/A``
``global_route -start_incremental``  1.7 s
reconnect, ``-end_incremental``      0.1 s         8 guides for ``_01286_``, one over the pin
``detailed_route``                   821 s         0 markers at the end
``check_antennas``, placement check  seconds       0 violations, 346,702 cells in place
whole script                         14 min 17 s
final report (``do-6_report``)       161 s         flow setup WS 0.527 ns (route-9: 0.528)
GDS (``do-gds``)                     7.5 s
sign-off run                         12 min 18 s   SIGNOFF FAIL, on ``record`` alone
total                                about 30 min
===================================  ============  ==========================================

We then ran ``make rehearsal`` again from the start. It took 27 min 40 s
and chose the same net and spare. Detailed routing took 818 s, the
``6_1_fill.odb`` that it wrote is byte for byte the same as the first
one, and the verdict and figures did not change.

Almost all of the script's time goes to the detailed router, which
behaves the same however small the change is. It ran pin access on
every instance again (2 min 16 s) and then routed with these marker
counts:

=========================  ========  ==========
iteration                  markers   wall time
=========================  ========  ==========
0, optimization            1,131     2 min 40 s
1, optimization            1,126     2 min 33 s
2, optimization            1,126     1 min 21 s
3, optimization            24        1 min 31 s
4, guide tiles             12        8 s
5, guide tiles             12        6 s
6, stubborn tiles          0         2 min 42 s
=========================  ========  ==========

Iteration 0 reported 1,096 Metal Spacing markers on Metal1 and Metal2,
23 on Metal3 and 6 on Metal4, and 4 shorts on Metal3. Sign-off's
``routing`` check passes route-9 with no marker, so these markers most
likely come from the router's own pass over the existing wiring after
the new pin access. Clearing them rerouted nets far from the spare.

Sign-off
--------

Sign-off ran ``signoff/karpathos_corr_rehearsal.toml``. It is the main
configuration with ``[files]`` pointed at the rehearsal variant, plus:

.. code-block:: toml

   [frozen]
   start = "build/flow/results/ihp-sg13g2/karpathos_corr/base/6_final.odb"
   keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]

29 checks passed, ``frozen`` among them, and four had nothing to judge.
The verdict is still FAIL, because of ``record``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 274 s
   PASS  routing      6 of 6 items passed, 418 s
   PASS  antenna      1 of 1 items passed, 226 s
   PASS  lvs          10 of 10 items passed, 694 s
   PASS  drc          3 of 3 items passed, 729 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for karpathos_corr_rehearsal: run once with --record, and commit it
   SIGNOFF FAIL karpathos_corr_rehearsal (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

Every ``frozen`` item reports 0 changes. Its figures are
``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved``, all 0, and ``nets_rerouted`` = 517. ``equiv`` and
``rtl`` pass against the same ``1_2_yosys.v`` as route-9, with the
spare's output left open.

============================  ==============  ===============
figure (sign-off)             route-9         rehearsal-1
============================  ==============  ===============
setup slack, slow (ns)        0.2362          0.2301
hold slack, slow (ns)         0.1371          0.1364
hold slack, fast (ns)         0.05366         0.05362
clock skew (ns)               0.3966          0.3965
port skew (ns)                0.2323          0.2341
wire length (um)              2,756,579       2,756,462
vias                          300,100         300,235
router markers, DRC, antenna  0, 0, 0         0, 0, 0
power (mW)                    38.949          38.948
============================  ==============  ===============

The 6 ps of setup lost at the slow corner is on a ``u_core.u_phase_bank``
path in ``clk_core``. That path lies outside the fanout of ``_01286_``,
so the loss comes from the neighbours that the router moved.

What broke
----------

- **The final report's spare count.** ``flow/spare_count.tcl`` runs as
  ``PRE_FINAL_REPORT_TCL`` and stops on the used buffer (``spares:
  spare_30_buf2/A is no longer tied``). In the rehearsal,
  ``do-6_report`` runs with that hook empty, so no spare count is taken
  on the rehearsal's database. The script checks only that no instance
  changed. After the run we read the used spare's nets from the
  database. ``spare_30_buf2/A`` is on ``_01286_``, and ``spare_30_low_3``
  still drives ``spare_30_xor2/A``. Both objects are dont_touch again.
- **Record.** ``record`` fails because ``runs/signoff.csv`` holds no row
  for the new configuration name. We did not record one, since the
  rehearsal is not released. This failure comes from the new name, not
  from the change.
- **Wiring outside the change.** Sign-off counts 517 rerouted nets. A
  comparison of the two DEFs written by the ``frozen`` check finds 433
  nets whose wire geometry changed. Of those, 215 are clock nets,
  ``clknet_0_clk_core`` and the ``*_regs`` roots among them, and their
  changes are at the pin landings. The nets whose only change is that
  the NDR ``TAPER`` was dropped are not counted. ``clock_tree`` passes
  because it compares cells, places and sinks, not wires. A
  metal-only change done this way is metal-only, but it is not limited
  to the nets that it touches.

Not checked: the kit's extra DRC rules and density, which the release
configuration also leaves out, and the inside of the SRAM macros, which
DRC and LVS take as black boxes. Crossings in shift mode were not
searched, as sign-off notes. The script's placement check has not yet
been seen to fail on a database with a moved cell, and its net choice
has not been run against a planted bad candidate. The mechanics were first tried on a copy of
route-8, which has no spares. A tied ``D`` input of
``u_ring_reset.first`` stood in for the spare there, and detailed
routing took 731 s with no marker. That copy was not signed off.

For the functional fix
----------------------

- The spare count must know which spares a fix uses, for example from a
  list committed with the fix, so that the final report keeps its check
  instead of running without it.
- The fix's configuration needs its own row in ``runs/signoff.csv``
  (``signoff run ... --record``, then commit), or it can never reach
  SIGNOFF PASS.
- ``files.synth`` must be the resynthesized netlist of the new RTL. The
  ``[frozen]`` keep list stays as it is here, since ``netlist`` and
  ``logic`` are already left out.
- The fix should name its spares (``REHEARSAL_SPARE`` in this script
  names one) rather than take the nearest.
- Plan about 14 minutes of routing at 4 threads for each round, however
  small the round, and about 30 minutes from the database to a verdict.
- If wiring outside the change has to stay fixed (a mask count, say), a
  plain ``detailed_route`` will not do it. The held nets must become
  special nets in a DEF session, and only the changed nets are routed.
