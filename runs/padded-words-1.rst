padded-words-1: PADDED_WORDS saturates, a metal-only change of release 1.2
==========================================================================

Release 1.3 changes one behaviour. ``PADDED_WORDS`` (register ``WORDS``,
bits 31:16) now saturates at 65535 like the other three event counters,
where release 1.2 wrapped to 0. The change is made on release 1.2's final
database with one spare cell, and only the metal and via layers change.
This record gives the derivation of the netlist change first, written
before the change script, and then the run.

The count in the netlist
------------------------

``stream_out`` keeps the count in Gray code in 16 scan flops
(``u_stream_out.padded_gray[15:0]``, ``clk_rd``, reset by ``rst_rd_n``). The
RTL converts it to binary, adds one on each padded word (``read_pad``) and
converts back. Release 1.2's final netlist (run route-9, ``6_final.v``) maps
bit 15 as follows:

================================  =========================================
pin                               net and driver
================================  =========================================
``padded_gray[15]`` D             ``_25909_``, from ``_52903_`` (nand2_1)
``padded_gray[15]`` Q             ``padded_gray[15]``, to the synchronizer
                                  stage ``u_padded_sync.stage[47]``, the
                                  scan input of bit 14 and four gates of
                                  the Gray-to-binary logic
================================  =========================================

Synthesis folded the enable into the gates, so ``_25909_`` is the whole
next state of bit 15. With ``g`` the Gray count, ``b`` its binary value and
``c = &b[14:0]`` the carry into bit 15, ``b[15] = g[15]`` and

.. code-block:: text

   old D15 = read_pad ? b[15] ^ c : g[15]  =  g[15] ^ (read_pad & c)

Release 1.3's RTL updates the count only when ``read_pad & !full``, with
``full = &b``, which is ``g[15] & c``:

.. code-block:: text

   new D15 = (read_pad & !(g[15] & c)) ? g[15] ^ c : g[15]
           = g[15] ^ (read_pad & c & !g[15])
           = g[15] | (read_pad & c)
           = g[15] | old D15

The last step holds because ``g | (g ^ x) = g | x`` for any ``x``. The
other 15 bits need no change. At binary 65535 the Gray count is 0x8000, and
an increment to 0 changes bit 15 alone, so bits 14:0 of the next state are
0 either way and equal the present bits. Every step above is an identity
of the next-state functions, so the change is exact in all 65,536 states
of the count and for every input, not only in the states that a bench
reaches. Sign-off's ``equiv`` compares each register's next state from
matching start states, and this is what it needs.

The gate
--------

``g | x`` is one ``sg13g2_mux2_1`` with both its select and its ``A1``
input on ``g[15]``: ``X = S ? A1 : A0`` gives 1 when ``g[15]`` is 1 and
``old D15`` when it is 0.

.. code-block:: text

                      +---------------+
   _25909_ ---------->| A0            |
   (old D15)          |               |     padded_words_hold
   padded_gray[15] -->| A1   mux2  X  |---------------------> padded_gray[15] D
   padded_gray[15] -->| S             |
                      +---------------+
                       spare_50_mux2

The flop's D pin leaves ``_25909_`` for a new net, ``padded_words_hold``,
driven by the spare's ``X``. ``_25909_`` then has the spare's ``A0`` as its
one load, and ``padded_gray[15]`` gains the spare's ``A1`` and ``S``. The
spare's three inputs leave the tie net ``spare_50_low_2``, which keeps its
other loads. No cell is added, removed, moved or resized.

The spare
---------

The nearest free mux2 spares to the flop are ``spare_15_mux2`` (115 um)
and ``spare_50_mux2`` (157 um). Both are within the 230 um reach that the
spares are sized for, and ``clk_rd`` has a 10 ns period, so either serves
timing. We take ``spare_50_mux2`` (grid cluster 50). ``spare_15_mux2`` is
the only mux2 within reach of the far ``u_dump_ctrl`` registers: a trial
copy with it taken measured 261.9 um from ``u_dump_ctrl.buffer_low[10]`` to
the next mux2, over the limit, while with ``spare_50_mux2`` taken every
kind stays within 230 um (mux2 227.5, 202.0 and 203.9 um for ``clk_core``,
``clk_rd`` and ``clk_ring``, as before).

=================================  ===================
pin of ``spare_50_mux2``           distance (um)
=================================  ===================
flop ``padded_gray[15]``, D and Q  156.8
driver ``_52903_/Y``               169.4
synchronizer stage D               139.7
Gray logic loads of bit 15         168.1 to 178.4
=================================  ===================

Distances are Manhattan, from cell centre to cell centre, on route-9.
The spare is listed in ``eco/padded_words/spares_used.csv``, from which the
change script, the spare count and the reach measurement take it.

The run
-------

Run padded-words-1 is ``make signoff`` in the working tree at commit
5949962, with OpenROAD on 4 threads for the change and 8 for the base. Its
steps:

===============================  ===========  =============================================
step                             wall time    result
===============================  ===========  =============================================
``make base``                    55 min       release 1.2 rebuilt from 5e05517 by its own
                                              ``make final`` and ``make eco``; ``6_final.odb``,
                                              ``.v`` and ``.sdc`` equal route-9's checksums
release 1.3 synthesis            20 s         ``1_2_yosys.v`` of the new RTL, for ``equiv``
change script                    4 min 22 s   0 markers, 0 antenna violations,
                                              346,702 cells in place
final report, GDS                2 min 17 s   spare count 943 free and 1 used
instance check                   10 s         346,702 instances unchanged
views, mask list                 4 min        7 metal and via layers differ
sign-off (``--record``)          9 min        SIGNOFF PASS, 30 checks
``make metrics``                 19 min       all met
===============================  ===========  =============================================

The base was built once beforehand in ``build/release-1.2``, so the
``make base`` of the run found it there and checked it. The change script
needs 4 minutes because the router computes pin access for every cell
again (1 min 42 s) and passes once over the whole die (about 1 minute an
iteration) even when only four nets are open.

Markers in clean wiring
-----------------------

Run record rehearsal-1 found 1,131 markers in the router's first pass over
a database that sign-off finds clean, and 517 rerouted nets, 215 of them
clock nets. We repeated that first pass on route-9's ``6_final.odb`` with no
change at all (``detailed_route -droute_end_iter 1 -drc_report_iter_step
1``, 4 threads). The wiring after the pass was the same as before (2,756,578
um and 300,100 vias), and the pass still reported 1,125 markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1125.
   Viol/Layer      Metal1 Metal2 Metal3 Metal4
   Metal Spacing      595    501     23      6

Every one of the 1,125 markers names at least one of the 355 nets that
carry the clock tree's non-default rule (``CTS_NDR_*``: double spacing,
0.42 um on Metal2 to Metal5 and 0.36 um on Metal1), and 240 of those nets
appear. 1,096 of them lie on Metal1 and Metal2, the layers on which the
wiring lands on cell pins, and their boxes are 0.1 to 0.33 um across, below the rule's
spacing. The router drew that wiring itself, tapered to default rules near
the pins; read back from the database, it most likely applies the rule's
spacing along the whole net, so wiring that keeps the LEF's 0.21 um is
flagged. Sign-off's routing check notes that it holds such nets to the
LEF's spacing, and the kit's deck passes them. The markers are therefore
the router's own, from the non-default rule. Neither spacing faults that
the decks miss nor the new pin access accounts for them: with the rules set
aside (below), the same router with the same new pin access starts from 13
markers instead of 1,125, and its report after the second pass holds only
markers at the change.

The fix
-------

The change script (``eco/padded_words/padded_words.tcl``) routes so:

1. ``global_route -start_incremental``, the netlist change,
   ``odb::dbWire_destroy`` on the three changed nets that have wires,
   ``global_route -end_incremental``.
2. The non-default rule is taken off all 355 nets, and the rule of each
   is kept.
3. The wire of every other net (45,553) is detached and kept, and the net
   gets a copy of it, so the router sees all wiring but works on copies.
4. ``detailed_route``: 13 markers after the first pass, then 2, 1 and 0.
   The two left after the second pass were at the change, between
   ``padded_gray[15]`` and two held nets (``_07454_``, a short, and
   ``u_core.u_corr_ctrl.queue[19]``, a spacing).
5. Every held net gets its original wire back, and every rule is set again.
   The router had rewritten 349 of the copies, the clock nets among them,
   since it writes back every net whose rule it changed.

Sign-off's ``frozen`` check then counts 4 rerouted nets: the three changed
nets and the new one. A comparison of the two DEFs that it writes finds no
other net whose wiring differs, so no clock net changed.

============================  ==============  ===============  =================
figure (sign-off)             route-9         rehearsal-1      padded-words-1
============================  ==============  ===============  =================
nets rerouted                 (base)          517              4
clock nets rerouted           (base)          215              0
setup slack, slow (ns)        0.2362          0.2301           0.2362
hold slack, fast (ns)         0.05366         0.05362          0.05366
clock skew (ns)               0.3966          0.3965           0.3966
wire length (um)              2,756,579       2,756,462        2,757,063
vias                          300,100         300,235          300,116
router markers, DRC, antenna  0, 0, 0         0, 0, 0          0, 0, 0
power (mW)                    38.949          38.948           38.949
============================  ==============  ===============  =================

The change adds 484 um of wire and 16 vias. The copies that the router
rewrote were not compared with the originals shape by shape. The new
wiring was routed against the copies, and sign-off's routing and DRC
checks pass on the originals, which is what matters for the masks.

Mask list
---------

``make masks`` (``scripts/mask_diff.py``) XORs the release 1.3 GDS
against release 1.2's layer by layer, in 250 um tiles on 4 threads (107 s).
Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 differ, all inside 968
to 1,088 um in x and 534 to 611 um in y around the count register and the
spare. Via4, Metal5, TopVia1 and TopMetal1 do not differ, nor any base
layer, pin, text or fill layer:

.. code-block:: text

   changed metal layers: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing,
     Metal3.drawing, Via3.drawing, Metal4.drawing
   changed base layers: none
   MASKS PASS: 7 metal layers differ, no base layer differs

The same script settles the GDS of run clean-7, which was the same length
as route-9's and differed in 1,386 bytes. The XOR finds no layer that
differs, and a record-by-record comparison finds 231 differing records,
one BGNLIB and 230 BGNSTR, 6 bytes each. They hold the hour, minute and
second of the write (03:55:38 on route-9, 06:09:13 on clean-7), and no
other record differs. ``make check-masks-fails`` shows the script failing
on a copy of release 1.2's GDS with one Activ box added.

What broke
----------

- The first attempt ran the netlist change before ``global_route
  -start_incremental``, so global routing did not see the new net (0
  guides). It was stopped before detailed routing and the order changed.
- A wire's bounding box and length come back from the Tcl interface as
  bare pointers, so the script could not classify the rewritten copies by
  shape. It stopped there once, and now counts them only.
- A trial copy with ``spare_15_mux2`` taken left mux2 at 261.9 um from the
  far ``u_dump_ctrl`` registers, so the fix took ``spare_50_mux2``.

The kit's extra DRC rules and its density rules, which the release run
leaves out, ran separately on this database (run record release-1.3): the
extra rules found no marker, and density fails for want of fill. The inside
of the SRAM macros was not checked.
