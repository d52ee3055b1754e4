fill-1: the block's own fill, and its timing
============================================

Release 2.0 carried no fill, so the kit's density rules failed on it and its
timing had never seen fill. The kit's fill macros fill only the inside of a
seal ring, and the flow's fill rules put fill on TopMetal2, so the fill is
the project's own: ``flow/metal_fill.tcl`` puts metal fill into the database
with ``density_fill`` and a rule file that it writes, and
``flow/front_fill.py`` adds Activ and GatPoly fill to the GDS outside every
cell. Run route-12 is release 2.0's routed database (run route-11) with the
new ECO, which puts the fill in ahead of its closing rounds.

Sign-off's extraction does not see fill
---------------------------------------

We extracted route-11's final database once as it is and once with 241,313
fill shapes added by ``density_fill``, with sign-off's extraction commands
(the kit's rules and cut resistances). The two SPEF files were
byte-identical: OpenRCX reads no fill shapes. A copy whose fill shapes
became wires of a grounded special net gave 486.11 pF of net capacitance
against 464.24 pF. The ECO's closing rounds and ``make fill-timing``
extract the fill that way.

Metal fill trials
-----------------

Each trial filled route-11's final database, and the densities come from the
streamed GDS. The capacitance is that of all nets with the fill grounded.

=====  ============================  =======  =======  =======  =======  =======  =========  ==========
trial  rules (space to metal / to    Metal1   Metal2   Metal3   Metal4   Metal5   TopMetal1  net pF
       fill, um; shapes)
=====  ============================  =======  =======  =======  =======  =======  =========  ==========
none   --                            26.34%   17.13%   21.51%   14.57%   7.15%    5.66%      464.24
test   1.0 / 1.2; 5x2, 2x2           26.96%   27.08%   30.27%   37.41%   35.32%   35.25%     486.11
a      0.42 / 0.6; 5x2, 2x2, 1x1     43.06%   36.89%   38.95%   50.79%   53.74%   45.11%     516.37
b      0.6 / 0.6; as a               42.37%   35.06%   36.88%   49.42%   51.70%   45.11%     not read
c      0.6 / 0.42; as a              42.89%   37.10%   38.66%   53.56%   56.73%   45.11%     512.86
d      0.8 / 0.42; as a              34.16%   35.30%   37.02%   51.99%   54.49%   45.11%     505.11
e      0.6 / 0.42 on Metal1 to 3,    42.70%   36.13%   38.02%   38.02%   36.01%   44.13%     499.40
       1.0 / 1.2 on Metal4 and 5,
       keep-outs
=====  ============================  =======  =======  =======  =======  =======  =========  ==========

Metal1 fits between the rails of a row only at 0.6 um or less from them,
which trial d shows. Metal4 and Metal5 carry the grid and few signals and
went to 50 to 57% in trials a to d, near the 60% maximum, with fill above
every wire below them. Trial e keeps them near 38% and cuts the capacitance
that the fill adds from 11% to 8%. It also takes out fill within 1.0 um of
a clock wire on the same layer and within 2.0 um of an SRAM signal pin
(25,943 shapes, 21,848 of them on Metal2 and Metal3). Trial e is the rule set of the
flow.

Front-end fill
--------------

Activ density was 31.36% without fill, against 35%, and only 7.1% of the
outline (197,700 um2) lies outside every cell, in the SRAM halos and the
core margin, where 10 um strips leave room for one 5 um shape across.

==================================================  ==============  ======
attempt                                             Activ fill      Activ
==================================================  ==============  ======
5.0 um squares in rows 6.2 um apart, two GatPoly    3.15% of the    34.51%
strips each, then 2 and 1 um squares                outline
5.0 um squares in pairs of rows 5.42 um apart,      3.43%           34.79%
one staggered GatPoly strip each
the free area cut into 5.0 um bands, 0.42 um        5.18%           36.54%
apart, GatPoly strips across at 4.0 um
==================================================  ==============  ======

Squares lose the 2.4 um left beside a 5 um square in each strip. Bands keep
every piece at most 5.0 um wide in one direction (AFil.a) and fill the
strips almost whole. The bands are the design. The kit's filler rule tables
(``activfiller``, ``gatpolyfiller``, ``metalnfiller``,
``topmetal1filler``) gave no marker on the test layout.

ECO with the fill
-----------------

The ECO's first two rounds are release 2.0's. The closing rounds then read
the routed database again each time (flow SDC, both corners loaded):

==========================================  =========  =========  ==============
round                                       setup      hold       clock pins
                                            (ns)       (ns)       over 125 ps
==========================================  =========  =========  ==============
round 2 routed                              +0.347     +0.049     4
round 3 (two twins, 18 nets), routed        +0.278     +0.049     0
round 3 with fill                           +0.036     +0.049     1
round 4 (one twin, 6 nets), routed, fill    +0.024     +0.028     0
==========================================  =========  =========  ==============

Round 2 left a register clock pin at 125.7 ps, as route-11 did, and two
antenna diodes and a delay buffer on a lane's clock over 125 ps: the twins of
round 1 were chosen before any edit. The fill then cost 0.24 ns of setup and
pushed one more clock pin over 125 ps, which round 4 mended.

Sign-off and the fill timing
----------------------------

``signoff run signoff/karpathos_corr.toml`` on route-12 passed every check
but ``mutants``, whose bench did not build from a testbench being edited in
the working tree at the time (``Can't find definition of
'core_up_at_read'``). Its setup slack is +0.270 ns and hold +0.049 ns; LVS
and DRC pass with the fill.

The density configuration (``signoff/karpathos_corr_density.toml``,
``--only drc``, 612 s) fails only TM2.c::

   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

``make fill-timing`` (24 minutes on 4 threads), against release 2.0 (route-11,
the same script without fill):

==================================================  =========  ==============  ==============  ==========
figure                                              route-11   route-12 plain  route-12 fill   limit
==================================================  =========  ==============  ==============  ==========
setup, func, slow / typ / fast (ns)                 +0.323     +0.270          +0.024          >= 0
                                                    +1.605     +1.599          +1.565
                                                    +2.337     +2.333          +2.309
setup, shift, slow / typ / fast (ns)                +1.456     +1.456          +1.334          >= 0
                                                    +3.312     +3.312          +3.242
                                                    +4.346     +4.346          +4.305
hold, both modes, slow / typ / fast (ns)            +0.185     +0.185          +0.215          >= 0
                                                    +0.121     +0.121          +0.120
                                                    +0.049     +0.049          +0.049
slew and capacitance violations                     0          0               0               0
insertion, clk_core / clk_rd / clk_ring (ns)        2.095      2.191           2.297           2.7
                                                    1.386      1.386           1.478
                                                    1.509      1.509           1.567
skew outside the schedule, clk_core (ns)            0.381      0.469           0.471           0.55
SRAM offset farthest from -0.8 ns (ps)              76         93              113             150
clock-pin slew, typical (ps)                        125.7      108.5           111.5           140
full-load cell power (mW)                           42.123     42.153          43.007          44.0
idle over full load                                 7.54%      7.58%           7.70%           10%
==================================================  =========  ==============  ==============  ==========

Hold is read with the fill on the clock nets alone, setup, slew, insertion,
offsets and power with the fill grounded, and skew both ways (equal to the
ps shown). The twins of the closing rounds took the worst clock pin from
125.7 to 108.5 ps, and moved ``clk_core``'s insertion by 0.10 ns and its
skew by 0.09 ns. ``make fill-timing-fails`` packs fill around one leaf
clock net and must fail. On route-11, with the net of its slowest clock pin,
it failed with ``FAIL clock-pin slew, registers, gates and macros, typ (ps):
185.8 with fill, limit 140``. On route-12 that net had a twin and stayed
under the limit, and so did a 628 um ``clk_core`` leaf (122.5 ps), so the
target now packs the net of route-12's slowest pin
(``clknet_3_6_0_u_core.g_lane[0].u_lane.clk``) and fails with ``FAIL
clock-pin slew, registers, gates and macros, typ (ps): 149.6 with fill,
limit 140``. The net is named in the Makefile, so the target follows the
layout it was chosen on.

Extra DRC rules and the GatPoly end caps
----------------------------------------

The kit's extra rules, run once on route-12's filled GDS
(``signoff/karpathos_corr_extra_drc.toml`` pointed at a copy of its results,
``--only drc``, 6,816 s), failed one rule::

   fail rule/GFil.j: 7866 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'
        at (1051.50, 1317.06) in karpathos_corr, (1051.50, 1322.06) in karpathos_corr, ...

Every GatPoly strip ended exactly on the edges of its Activ band. In
``flow/front_fill.py`` the strips were grown by ``sized(0, cap)``, which
KLayout reads as ``sized(d, mode)`` with d = 0, so the caps were never
added, and the filler tables of the main rules do not hold GFil.j. With the
size mode given, the strips reach 0.18 um past their band (3,908 strips, 25
fewer because their caps would come too near a cell), KLayout's enclosure
check of GFil.j gives no marker and the ``activfiller`` and
``gatpolyfiller`` tables still give none. Only the GDS changed. The density configuration on the corrected GDS
again fails only TM2.c, with GatPoly at 19.19% (19.15% before). The extra
rules then ran again on the corrected GDS (run record release-2.1).

Pictures
--------

``make images`` drew route-12's GDS without its fill (``runs/final.png``),
the fill alone (``runs/fill.png``, datatype 22 of every layer) and its
cells by unit (``runs/units.png``). The same pictures of route-15 have
since replaced them.

Not checked here
----------------

- The fill is modelled as grounded metal. In silicon it floats, which
  couples a wire to its neighbours through the fill; that is not modelled.
- Four endpoints are unconstrained in each mode and corner of the project's
  timing, as in release 2.0; sign-off's ``constrained`` check passes.
