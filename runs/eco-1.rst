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

The earlier attempt that also tore up the SRAM and port nets read back the
same extracted wires, without their patches. Its 470,499 markers were not
reproduced here. Route-3's 9,742 minimum-area markers came from the extraction
after its detailed route, as noted in route-3. The ECO now extracts in a
separate session (``openroad`` on a script that it writes), so its own
database is never extracted.

What the ECO routes
-------------------

Before its edits the ECO records each cell's location, orientation and master
and each net's pins. A net is routed again when it is new, when its pins
changed, or when one of its cells is new, moved or resized, since the router
must reach those pins afresh. Every other wire stays. Global routing runs
incrementally around the edits.

The nets that the repair makes have no wire when it times them, and the
repair cannot see their load. In a first version with one round, ``repair_design`` split
``fanout19622`` with a ``sg13g2_buf_1`` (``fanout19806``) whose net extracted at
0.251 pF and 1.59 ns of slew, and setup ended at -0.552 ns on
``u_core.g_bank[2].u_bank.u_gate.u_cell/GATE``. The ECO now has two rounds. The
first repairs and routes. The second writes the database, extracts it in its
own session, repairs again on the routed nets and routes what it changed.

Results
-------

The figures come from the ECO's own extraction with sign-off's scaling, both
corners loaded. "After" is the finished ``6_final.odb`` extracted the same way
in a session of its own. The single-round version ran first, on the same
database.

=============================  ==============  ==============  ==============  ==============
figure                         before          one round       eco-1, round 1  eco-1, after
=============================  ==============  ==============  ==============  ==============
setup WNS, slow                -0.220 ns       -0.552 ns       -0.403 ns       -0.459 ns
setup ends missed              14              6               6               2
setup TNS                      -1.726 ns (s)   -1.295 ns       not read        -0.478 ns
hold WNS                       +0.026 ns       +0.061 ns       +0.055 ns       +0.055 ns
slew misses                    79              14              14              12
capacitance misses             27              25              23              22
fanout misses                  8               3               3               0
nets routed again              none            366             371             65 more
router markers at the end      0               0               0               0
=============================  ==============  ==============  ==============  ==============

The TNS marked (s) is sign-off's on route-3b. Round 1 inserted 17 buffers and
2 hold buffers, resized 68 cells, split the fanout-16 clock buffer, put delay
buffers in front of three early registers and of ``sram_clock_buffer_2``, and
moved ten leaf buffers of banks 2 to 5. Its router went from 2,334 markers in
the first iteration to none. The antenna check then found 7 nets, and 44
diodes were routed clean. Round 2 inserted 9 buffers and resized 10 cells, and
its 65 nets went from 622 markers to none, with 4 diodes for one more antenna
net. Every report ``5_eco_*_drc.rpt`` is empty.

The ECO stage took 41 minutes at 4 threads (2,450 s in the hook), of which
the four detailed routes took 9.2, 6.6, 5.7 and 5.2 minutes. ``make eco`` took
45 minutes with fill, the final report and the GDS. The single-round version
took 25 minutes.

The project's clock report on the final database, with the flow's SPEF at the
slow corner, passed: clk_core insertion 2.195 ns and skew 0.551 ns, SRAM
offsets -0.826 to -0.868 ns against -0.8, clk_rd 1.232 and 0.083 ns, clk_ring
1.306 and 0.152 ns.

Minimum area
------------

The final database keeps the router's encoding: 66,156 rectangles (route-3b
had 66,247) and no instance-pin marks, and no pair of points out of line. As a
stand-in check, the merged Metal2 to Metal5 shapes of ``6_final.gds`` outside
the SRAMs were counted below the technology's 0.144 um2:

=====================================  ======  ======  ======  ======
GDS                                    Metal2  Metal3  Metal4  Metal5
=====================================  ======  ======  ======  ======
route-3b                               0       0       0       0
route-3 with the ECO                   32,252  4,458   1,667   0
eco-1                                  0       0       0       0
=====================================  ======  ======  ======  ======

Route-3's GDS was streamed in a copied folder, so its counts also hold shapes
that lost their vias and are higher than sign-off's 9,742. Sign-off's routing
check was not run on eco-1, because ``signoff help`` shows no way to point it
at a copy without editing the configuration's files. The SRAMs in eco-1's GDS
lie where route-3b had them.

Open
----

- Setup is still missed. The worst end is ``u_core.g_bank[4].u_bank.u_gate.u_cell/GATE``
  at -0.459 ns, through ``fanout19817``, a ``sg13g2_buf_1`` that round 2's
  ``repair_design`` put on the ``slot_valid`` net. Its net extracted at
  0.361 pF with 1.85 ns of slew. The other miss is
  ``u_core.g_lane[6].u_lane.product[7]`` at -0.019 ns. Each round's new
  buffers are sized without their wire, so a last round that only resizes, or
  a ban on the smallest buffers in the ECO's repair, is the next step. A
  sizing-only ``repair_timing`` on the final database was started in a scratch
  session and did not finish within the time, so neither is tried.
- The slew misses left are the ``g_lane[6]`` product inputs (3.46 ns against
  2.507), where ``repair_design`` reports ``makeBufferedNet failed``, and two
  SRAM data inputs of bank 3. The capacitance misses are bank read-data
  registers driving across the column gap (up to 0.36 pF against 0.30).
- eco-1 ran ``flow/eco.tcl`` without the section that sources
  ``flow/clock_split.tcl`` (leaves across an SRAM row), which came later. The
  figures above do not include it.
- Sign-off has not judged eco-1. ``build/flow`` was replaced by another run
  during this work, so the comparisons with route-3b use the copy taken before.
