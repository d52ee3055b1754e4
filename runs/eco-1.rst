eco-1: the timing ECO as an incremental ECO
============================================

Run eco-1 is the timing ECO (``make eco``, ``flow/eco.tcl`` as the fill
stage's pre-hook) on the routed database of route-3b, in a copy of the work
folder with 4 threads. The ECO now times the block with sign-off's parasitics,
routes only the nets that it changes, and leaves the router's minimum-area
patches in the database.

Parasitics
----------

The ECO extracts the routed database as sign-off does. A session of its own
reads the database, sets the kit's cut resistances on the technology layers
(Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm), extracts with the
kit's rules and writes one SPEF. The ECO then writes a slow copy with
``*C_UNIT 1.12 PF`` and a fast copy with ``*C_UNIT 0.88 PF`` and reads each
with ``read_spef -corner``. On route-3b this reads what sign-off read:

=============================  ======================  ======================
figure                         sign-off (route-3b)     ECO before its edits
=============================  ======================  ======================
setup, slow                    -0.220 ns, 14 ends      -0.220 ns, 14 ends
worst slew, slow               3.532 ns                3.53 ns
slew misses, slow              79 pins                 79 pins
capacitance misses             26 pins                 27 pins
fanout misses                  1                       8
=============================  ======================  ======================

The ECO counts both corners at once, and its fanout count also takes in data
nets (``fanout19622/X`` at 20, for one) that sign-off's fanout item did not
list. The clock arrivals that place the delay buffers are read on the nominal
SPEF, since the project's clock report reads them at nominal capacitance.

The repair margins are now 10% on slew and capacitance and 50 ps on setup,
with the flow's 50 ps on hold. They cover only the nets that the repair makes
and cannot see routed.

DRT-1010
--------

The ECO's own extraction wrote the wires that the router could not read.
OpenRCX rewrites the wire of every net that it extracts. A census of the
wire encoding (``dbWireDecoder``) of route-3b's ``5_2_route.odb``, before and
after ``extract_parasitics`` in a session with the libraries loaded::

   read:                    651,638 paths, 939,630 points, 2,842 points with extension, 66,247 rectangles
   after extract_parasitics: 44,750 paths, 51,088 junctions, 396,540 points, 2,842 points with extension,
                             141,097 instance-pin marks, 0 rectangles

Every net becomes one tree, and every rectangle, which is how the router
stores its minimum-area patches, is gone. No step wrote a non-orthogonal
segment into the database. The check of every pair of consecutive points found
none after the read, the extraction, each edit, the repairs,
``detailed_placement``, the tear-up and ``global_route -end_incremental``.
The router makes the segment when it reads the joined wire back. Where it
had drawn the stub to an off-grid pin as separate paths, for example::

   u_core.g_bank\[2\].u_bank.sum_imag\[9\] (5_2_route.odb)
     Metal2 (1229.28, 296.52) (1229.48, 296.52)
     Metal2 (1229.48, 296.52) (1229.48, 298.41) extension 0     to A_DIN[25]

the extracted wire holds the points as one path, and the router pairs the end
with extension with the point two before it::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1229.28, 296.52) end=(1229.48, 298.41), layer Metal2 on net u_core.g_bank\[2\].u_bank.sum_imag\[9\]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(323.04, 1245.6) end=(323.52, 1322.58), layer Metal2 on net ring_out_data[0]

The smallest reproduction reads route-3b's ``5_2_route.odb`` and runs
``detailed_route`` with and without an ``extract_parasitics`` in between:

==============================================  ==============================
session                                         router, first iteration
==============================================  ==============================
read, detailed_route                            497 markers, no DRT-1010
read, global_route incremental, detailed_route  no DRT-1010 at 30%
read, extract_parasitics, detailed_route        DRT-1010 on ``ring_out_data[0]``
                                                and the SRAM input nets
==============================================  ==============================

The same extraction also explains the 470,499 markers of the earlier attempt
and the 9,742 minimum-area markers of route-3: every wire that the router did
not draw again had lost its patches. The ECO now extracts in a separate
session (``openroad`` on a script that it writes), so its own database is
never extracted.

What the ECO routes
-------------------

Before its edits the ECO records each cell's location, orientation and master
and each net's pins. A net is routed again when it is new, when its pins
changed, or when one of its cells is new, moved or resized, since the router
must reach those pins afresh. Every other wire stays. Global routing runs
incrementally around the edits.

The nets that the repair makes have no wire when it times them, so they were
blind to it. In a first version with one round, ``repair_design`` split
``fanout19622`` with a ``sg13g2_buf_1`` (``fanout19806``) whose net extracted at
0.251 pF and 1.59 ns of slew, and setup ended at -0.552 ns on
``u_core.g_bank[2].u_bank.u_gate.u_cell/GATE``. The ECO now has two rounds. The
first repairs and routes. The second writes the database, extracts it in its
own session, repairs again on the routed nets and routes what it changed.

RESULTS-PLACEHOLDER
