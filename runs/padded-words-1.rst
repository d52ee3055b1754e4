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
