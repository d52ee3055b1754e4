Karpathos-CORR integration notes
================================

Karpathos-CORR is delivered as one hardened block, ``karpathos_corr``, of
2,101.44 x 1,326.78 um with eight SRAMs inside. These notes give what a chip
integrator needs beyond *Karpathos-CORR interface*. The hand-off database
is that of run padded-words-1 (release 1.3). It is release 1.2's database
(run route-9) with one change of function made in the metal and via layers
alone, so the outline, pins, placement and clock tree are release 1.2's.
Every measured figure below was read on padded-words-1. Figures that rest on the
SRAM's Liberty, an abstract timing model whose power is read at typical
only, are marked as estimates.

Release 2.0 at 150 MHz
----------------------

Release 2.0 runs ``clk_core`` at 150 MHz (6.6667 ns). It has release 1.3's
function in a new layout with the same outline and pins. ``clk_rd`` stays
at 10 ns, ``clk_ring`` at 50 ns and the scan clock at 40 ns, and every port
budget in ns is unchanged. The sections after this one still describe the
layout of release 1.3 and will be written again from the 2.0 layout. Two
changes that concern the chip are known now.

The readout still drains one word per 10 ns, so a dump of 576 words takes
864 core cycles at 150 MHz, against 792 at 137.5 MHz. An integration runs
without holding the input stream only from L = 11 frames per channel
(4L x 18 + 72 >= 864), where releases 1.0 to 1.3 needed 10. At L = 10 every
integration waits for the dump and takes about 864 cycles in place of 792. The
derivation is in *Karpathos-CORR specification*, section "Throughput".

Every clock crossing and the three reset pins are bounded by
``set_max_delay -ignore_clock_latency 6.0`` with a hold false path, in
``func`` and in ``shift``, in place of the 7.0 ns of release 1.3. The bound
stays below the 6.6667 ns core period, so two changes of a Gray pointer one
core cycle apart keep their order. The flow places and routes against
5.5 ns, which keeps 0.5 ns for extraction. The chip SDC should keep the
6.0 ns bounds and must not put the clocks in exclusive or asynchronous
groups.

==========================  ===========  ============  ========================
ports                       clock        release 1.3   release 2.0
==========================  ===========  ============  ========================
``s_axis_*``                clk_core     2.9 ns        2.9 ns
``m_axis_*``                clk_rd       5.0 ns        5.0 ns
``ring_*``                  clk_ring     20 ns         20 ns
``scan_in``, ``scan_out``   chain's own  2.9 ns        2.9 ns
``rst_*``                   none         7.0 ns bound  6.0 ns bound, both modes
==========================  ===========  ============  ========================

The budgets are those of ``func``. In ``shift`` every port's budget stays
10 ns against the 40 ns scan clock.

Release 1.3
-----------

Release 1.3 changes one behaviour. ``PADDED_WORDS`` (register ``WORDS``,
bits 31:16) saturates at 65535 like the other three event counters, where
release 1.2 wrapped to 0, and it still clears with ``rst_rd_n`` alone.
Nothing else changes at the ports or in the registers. Software that read
a wrapped count as modulo 65,536 now reads 65535 once the count is full.

The change takes one spare cell, ``spare_50_mux2``, and reroutes four nets:
the count's top bit (``padded_gray[15]``), its old next state
(``_25909_``), the new net ``padded_words_hold`` from the spare to the
flip-flop, and the tie net that the spare leaves (``spare_50_low_2``). The
masks that change, from a layer-by-layer XOR of the release 1.3 GDS
against release 1.2's (``make masks``), all inside 968 to 1,088 um in x and
534 to 611 um in y:

==================  ========  =============
layer               GDS       changed
==================  ========  =============
Metal1              8/0       yes
Via1                19/0      yes
Metal2              10/0      yes
Via2                29/0      yes
Metal3              30/0      yes
Via3                49/0      yes
Metal4              50/0      yes
Via4, Metal5        66/0,     no
                    67/0
TopVia1, TopMetal1  125/0,    no
                    126/0
every other layer             no
==================  ========  =============

No front-end layer differs, nor any pin, text or fill layer. The
abstract (LEF) and the pins are those of release 1.2. Every view below
was written again from the release 1.3 database.

Views
-----

``make views``, which ``make signoff`` runs, writes the views into
``build/views`` from the ``6_final`` database of the flow, so they follow
whichever database is there. None of them is committed.

==================================  ===========================================================
file                                content
==================================  ===========================================================
``karpathos_corr.gds``              layout, SRAMs merged
``karpathos_corr.lef``              abstract: pins, supply straps and an obstruction of the
                                    whole outline on Metal1 to TopMetal1
``karpathos_corr.v``                flat netlist
``karpathos_corr_<corner>.lib``     timing model at slow_1p08V_125C, typ_1p20V_25C and
                                    fast_1p32V_m40C, each written with only its own corner loaded
``karpathos_corr_<corner>.spef``    parasitics of one OpenRCX extraction with the sign-off cut
                                    resistances, capacitance scaled by 1.12, 1 and 0.88
``karpathos_corr_func.sdc``,        constraints of both modes, written out by the timer with the
``karpathos_corr_shift.sdc``        reference register of each clock named
``skew_schedule.csv``               SRAM clock schedule with the offsets achieved at slow
``karpathos_corr_<corner>.slack``   the block's own worst slack per port and clock
``karpathos_corr_pins.rst``         the pin tables below
==================================  ===========================================================

The Liberty models are written from constraints without ``set_driving_cell``,
because ``write_timing_model`` would fold the driver into every arc. Their
accuracy is given in the section "Timing model".

Pins
----

Signal pins are 0.2 um wide and 0.8 um deep, at the die edge. The supply
pins are the vertical TopMetal1 straps of the block's grid. Nothing of the
block is drawn on TopMetal2, which is left to the chip grid. The tables are
generated by ``scripts/pin_table.tcl`` from the database of run padded-words-1
and pasted here. Positions count from the die's lower left corner.

=====  ==========  ======================  =========  =====  ====================
edge   layer       port                    direction  pins   position (um)
=====  ==========  ======================  =========  =====  ====================
west   Metal3      s_axis_tvalid           input      1      570.36
west   Metal3      s_axis_tready           output     1      575.40
west   Metal3      s_axis_tlast            input      1      580.44
west   Metal3      s_axis_tuser[1:0]       input      2      585.48 to 590.52
west   Metal3      s_axis_tdata[31:0]      input      32     595.56 to 751.80
east   Metal3      m_axis_tvalid           output     1      575.40
east   Metal3      m_axis_tready           input      1      580.44
east   Metal3      m_axis_tlast            output     1      585.48
east   Metal3      m_axis_tdata[31:0]      output     32     590.52 to 746.76
north  Metal2      ring_in_data[7:0]       input      8      236.16 to 276.48
north  Metal2      ring_in_valid           input      1      282.24
north  Metal2      ring_out_valid          output     1      288.00
north  Metal2      ring_out_data[7:0]      output     8      293.76 to 334.08
south  Metal2      scan_out[11:0]          output     12     381.60 to 444.96
south  Metal2      scan_in[11:0]           input      12     450.72 to 514.08
south  Metal2      scan_en                 input      1      519.84
south  Metal2      test_mode               input      1      525.60
south  Metal2      rst_ring_n              input      1      531.36
south  Metal2      rst_rd_n                input      1      537.12
south  Metal2      rst_core_n              input      1      542.88
south  Metal2      clk_ring                input      1      548.64
south  Metal2      clk_rd                  input      1      554.40
south  Metal2      clk_core                input      1      560.16
=====  ==========  ======================  =========  =====  ====================

======  ==========  =======  ==========  ==========  ======================  ====================
supply  layer       straps   width (um)  pitch (um)  x (um)                  y (um)
======  ==========  =======  ==========  ==========  ======================  ====================
VSS     TopMetal1   28       2.20        75.60       27.88 to 2069.08        10.71 to 1315.66
VDD     TopMetal1   27       2.20        75.60       65.68 to 2031.28        11.12 to 1316.07
======  ==========  =======  ==========  ==========  ======================  ====================

Every strap lies on the 75.6 um pitch and runs the height of the block in
one piece. The SRAM array supply joins ``VDD`` inside the block.

Clocks
------

The three clocks are asynchronous to each other. Inside the block every
crossing is a synchronizer or data qualified by one, and the SDC bounds each
crossing with ``set_max_delay -ignore_clock_latency 7.0`` and a hold false
path. The chip SDC should keep these bounds and must not put the clocks in
exclusive or asynchronous groups, which would remove them.

The figures below come from ``make views`` on run padded-words-1. The mean is the
mean clock arrival at the block's registers, counted from the clock edge at
the input of the sg13g2_buf_8 that the SDC puts on each clock pin. The latest
sink and the skew are at slow, outside the SRAM schedule, from the project's
clock report.

=============  ==========  =================  ===========  ===========  ============
clock          period      mean, slow / fast  latest sink  skew, slow   registers
=============  ==========  =================  ===========  ===========  ============
``clk_core``   7.2727 ns   1.881 / 0.792 ns   2.148 ns     0.397 ns     4,465
``clk_rd``     10 ns       1.194 / 0.517 ns   1.355 ns     0.233 ns     89
``clk_ring``   50 ns       1.344 / 0.560 ns   1.458 ns     0.246 ns     1,466
=============  ==========  =================  ===========  ===========  ============

These use the slow parasitics of the views, with the capacitance scaled by
1.12 as sign-off scales it. ``make metric-clocks`` reads the same
parasitics and gives the same latest sinks and skews. Every skew is within
its limit of 0.6 ns, and every insertion delay is within its limit of
2.7 ns. The spare flip-flops are not counted, because their clock pins are
tied low.

The 16 SRAM clock pins are clocked early on a skew schedule, planned at
-0.8 ns against the mean ``clk_core`` arrival. The schedule is internal to
the block and needs nothing from the chip. The offsets achieved at slow, from
``skew_schedule.csv``, are:

==========  ================
banks       achieved (ns)
==========  ================
1, 3, 5, 7  -0.775 to -0.777
0, 2        -0.826
4, 6        -0.841
==========  ================

A_CLK and B_CLK of each bank differ by at most 1 ps. Every pin lies within
41 ps of the plan, against a limit of 150 ps. The hold and access margins
that the offsets buy rest on the SRAM's Liberty and are estimates.

Port timing
-----------

The port budgets of the SDC count from a reference register of each clock,
the one whose clock arrival is nearest the mean. The views' SDC names that
register. At the block's own clock pin the budgets move by the reference
register's arrival: an input must arrive within its budget plus the late
arrival after the clock edge at the pin, and not before the early arrival.
An output's delay outside the block is its budget less the early arrival
(setup) or the late arrival (hold).

==========================  =====  ============  ============  ============  =======
ports                       edge   clock         budget        driver        load
==========================  =====  ============  ============  ============  =======
``s_axis_*``                west   clk_core      2.9 ns        sg13g2_buf_4  10 fF
``m_axis_*``                east   clk_rd        5.0 ns        sg13g2_buf_4  50 fF
``ring_*``                  north  clk_ring      20 ns         sg13g2_buf_4  10 fF
``scan_in``, ``scan_out``   south  chain's own   2.9 ns        sg13g2_buf_4  10 fF
``rst_*``                   south  none          7.0 ns bound  sg13g2_buf_4
``clk_*``                   south                              sg13g2_buf_8
``test_mode``, ``scan_en``  south  static        held at 0     sg13g2_buf_4
==========================  =====  ============  ============  ============  =======

The budgets are those of ``func``, each for inputs and outputs alike, with
the driver on the inputs and the load on the outputs. Every clocked port has
a minimum of 0 ns and so keeps a hold check. The reset pins have no clock.
Their paths into the synchronizers are bounded by ``set_max_delay
-ignore_clock_latency 7.0``, with no hold check. In ``shift`` every port's
budget is 10 ns against the 40 ns scan clock.

The reference registers' clock arrivals (early, late) are below. Like the
means, they count from the input of the sg13g2_buf_8 on the clock pin and
so include its delay. They are padded-words-1's, from the views.

=============  ================  ================
clock          slow (ns)         fast (ns)
=============  ================  ================
``clk_core``   1.787, 1.975      0.753, 0.832
``clk_rd``     1.135, 1.255      0.492, 0.543
``clk_ring``   1.276, 1.410      0.533, 0.589
=============  ================  ================

For example, at slow an ``s_axis_tdata`` bit must reach its pin within
2.9 + 1.975 = 4.875 ns of the ``clk_core`` edge at the block's pin, and not
before 1.787 ns.

Timing model
------------

The Liberty views hold the boundary arcs only: setup and hold at each
input, clock to output at each output, and the insertion of each clock.
``make check-views`` instantiates the model in a one-instance top, reads the
block's func SDC moved to the block pins as above, and compares the worst
slack per port and clock with the block's own timing of the full layout at
the same corner. It fails if a view is missing or empty, if the LEF and the
Liberty disagree on a pin, or if a port that the block times has no arc
through the model. Each run of ``make check-views`` also gives it a copy of
the slow Liberty without ``m_axis_tlast``, which it rejects, as it did on
padded-words-1. It was also seen to fail on a Liberty without the hold arc of
``s_axis_tlast`` and on an empty view. Run padded-words-1 gives the same
figures as run route-9:

======  ==========  ============  ============  ============  ============  ============  ============
check   clock       model, slow   block, slow   whole, slow   model, fast   block, fast   whole, fast
======  ==========  ============  ============  ============  ============  ============  ============
setup   clk_core    0.694         0.573         0.236         2.879         2.825         2.825
setup   clk_rd      1.140         0.978         0.978         3.426         3.361         3.361
setup   clk_ring    6.083         4.735         25.750        6.785         6.220         27.472
hold    clk_core    0.401         0.280         0.137         0.108         0.066         0.054
hold    clk_rd      0.407         0.354         0.354         0.131         0.105         0.105
hold    clk_ring    0.409         0.312         0.312         0.121         0.094         0.094
======  ==========  ============  ============  ============  ============  ============  ============

Slacks are in ns. "Model" is the top through the macro model, "block" the
same ports in the block's own timing, and "whole" every path of the block,
including those that never reach a port. The worst "whole" slack at each
corner is the one that the sign-off run on padded-words-1 reports. Port by port,
the model minus the block is:

==========================  ==================  ==================
ports and check             slow (ns)           fast (ns)
==========================  ==================  ==================
inputs, setup               +0.067 to +0.236    +0.036 to +0.088
inputs, hold                +0.065 to +0.194    +0.026 to +0.058
outputs, setup              -0.211 to +0.023    -0.093 to -0.002
outputs, hold               -0.076 to +0.130    -0.024 to +0.056
reset pins, setup           +1.323 to +2.085    +0.550 to +0.888
==========================  ==================  ==================

The model is optimistic in three places:

- ``write_timing_model`` leaves the 5% derate out of the setup and hold arcs
  of the inputs. For ``s_axis_tlast`` the model's setup arc is 0.420 ns,
  against 0.603 ns with the block's derates and 0.420 ns without.
- An output has one clock-to-output table, taken from its latest path, and
  it serves hold too. ``m_axis_tlast``, whose paths differ, comes out
  0.130 ns optimistic in hold at slow.
- The reset pins' setup arcs count the block's clock latency, which the
  block's ``-ignore_clock_latency`` bound leaves out. Their bound of 7.0 ns
  holds with more than 4.7 ns to spare inside the block, so the difference
  does not matter at the chip. The bound from each reset pin to some pins
  outside registers has no Liberty form and is not in the model.

Chip timing through the model must therefore add 0.25 ns at slow and
0.12 ns at fast to every setup and hold check at the block's ports, which
covers the differences above, or time the block flat with the netlist and
SPEF. The models also list ``VDD`` and ``VSS`` as plain inputs. They are left
unconnected in a timing netlist.

Resets
------

Each reset pin may be asserted at any time. The block releases it through a
synchronizer in its own domain, 2 cycles of its clock after the pin rises.
Each reset must be held low for its minimum length with all three clocks
running: 400 ns for ``rst_core_n`` and ``rst_ring_n``, 80 ns for
``rst_rd_n``, which is 8 cycles of the slowest clock that each clears.

The pins are independent, and *Karpathos-CORR interface*, section "Resets",
gives what each does alone. For a clean start the chip releases them in this
order:

1. Release ``rst_ring_n`` and start ring packets on the third ``clk_ring``
   cycle or later.
2. Release ``rst_core_n``. ``s_axis_tready`` stays low until the first
   commit, so the ring loads the phases, rates and length and writes
   ``COMMIT``.
3. Release ``rst_rd_n`` before the first integration closes, because a dump
   that starts while it is asserted is dropped whole and counted.

The readout serializer should share ``rst_rd_n`` so that a cut dump is not
mistaken for a whole one on its side.

Scan
----

There are twelve chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` on
``clk_core``, ``scan_in[10:8]`` to ``scan_out[10:8]`` on ``clk_ring``, and
``scan_in[11]`` to ``scan_out[11]`` on ``clk_rd``. On run padded-words-1 seven core
chains hold 558 flops and one 559, the ring chains 488, 489 and 489, and
the readout chain 89 (``make metric-scan``). In shift, ``test_mode`` and
``scan_en`` are both 1 and all three clock pins carry the 25 MHz scan clock.
``test_mode`` hands every reset straight to its pin and ``scan_en`` opens
every clock gate. In functional mode both are held at 0. No chain mixes
clock domains, so no lockup latches are needed at the chip level as long as
each chain is driven from one scan clock. The SRAMs are on no chain and their
BIST ports are tied off inside the block.

Spare cells
-----------

The block carries 944 spare cells in 59 clusters for fixes in the metal
layers alone, 14,666 um2 or about 2% of the standard-cell area. Their design
is given in *Karpathos-CORR specification*, section "Spare cells". Each
cluster holds nine gates (nand2, nor2, two inverters, a21oi, o21ai, mux2,
xor2 and sg13g2_buf_2), two sg13g2_sdfrbpq_1 flip-flops and five tie cells.
48 clusters stand on a grid over the core. The other 11 sit at the control
units: the stream input, the commit crossing, the slot sequencer, the dump
control, the four bank controls, the readout FIFO, the readout and the ring
node.

Every input is tied and every output is left open. The gates, the tie cells
and the tie nets are dont_touch. The flip-flops are not, but their clock
pins are tied low, so no clock tree reaches them, and they are on no scan
chain. Every spare cell is named ``spare_<n>_<kind>``.

Release 1.3 took one spare, ``spare_50_mux2`` (cluster 50, beside the
slot sequencer), so 943 remain free. Each spare is counted below with the
clock of its nearest register. The last column is the reach that ``make
metric-spares`` measures on run padded-words-1 over the free spares. Every
register of the clock has a free spare of each kind within that distance
(Manhattan, centre to centre), and the limit is 230 um. No kind is used up
near the change: the nearest free mux2 to every ``clk_core`` register is
still within 227.5 um.

=============  =========  ===========  =============
clock          registers  spare cells  farthest (um)
=============  =========  ===========  =============
``clk_core``   4,465      751 free     228.7
``clk_ring``   1,466      174          210.7
``clk_rd``     89         18           208.5
=============  =========  ===========  =============

Free gates of each kind by the clock of their nearest register:

=============  =====  =====  ===  =====  =====  ====  ====  ====  =====
clock          nand2  nor2   inv  a21oi  o21ai  mux2  xor2  buf2  flop
=============  =====  =====  ===  =====  =====  ====  ====  ====  =====
``clk_core``   47     50     96   47     48     44    46    47    97
``clk_ring``   12     8      22   12     9      12    11    10    20
``clk_rd``     0      1      0    0      2      2     2     2     1
=============  =====  =====  ===  =====  =====  ====  ====  ====  =====

The hand-off list is ``constraints/spare_cells.csv``, generated by
``scripts/spare_list.tcl`` from the database of run padded-words-1. It gives
each spare's instance, cell and centre in um, the unit and clock of the
nearest register, and whether a fix has taken it. The spares that a fix
takes are listed with the fix (``eco/padded_words/spares_used.csv``).

Power
-----

The figures below are from ``make metric-power`` on run padded-words-1, at the
typical corner with the final netlist, the extracted parasitics and the
switching activity of two bench runs:

- full load: the workload run, 240 frames (3,840 beats) at full rate in
  three integrations of L = 20, and their three dumps of 576 words with
  ``m_axis_tready`` high, from the first input transfer to the last output
  word;
- idle: 4,000 ``clk_core`` cycles after one short integration, with the
  stream idle and all three clocks running.

In both runs the ring is quiet: no packets arrive, and the data lines hold
while ``ring_in_valid`` is low. The readout output registers are clock
gated while the FIFO is empty.

==============  ==========  ==========
group (mW)      full load   idle
==============  ==========  ==========
sequential      17.5        0.73
combinational   11.3        0.01
clock tree      10.5        2.07
standard cells  39.3        2.81
SRAMs           45.1        0.002
total           84.4        2.81
==============  ==========  ==========

The SRAM figures rest on the macro's typical Liberty and are estimates.
Continuous reads and writes in all eight banks would take about 65 mW
(estimate), as the section "Power grid" of *Karpathos-CORR specification*
derives. At full load the block draws about 70 mA from 1.2 V (estimate).
Idle standard-cell power is 7.14% of full load, within the 15% limit and
the 10% of the specification's estimate.

Power grid and IR drop
----------------------

The chip grid on TopMetal2 should connect to every TopMetal1 strap of both
nets. Inside the block, sign-off's static analysis of run padded-words-1, fed at
every TopMetal1 strap, gives a worst drop of 1.049 mV (0.087%) on ``VDD``
and 0.760 mV (0.063%) on ``VSS``. The block's limit is 3% (36 mV) per rail,
so its own share is small, and the chip grid's drop to the straps comes on
top of it.

Keep-outs
---------

- The abstract obstructs Metal1 to TopMetal1 over the whole outline. The chip
  routes over the block on TopMetal2 only.
- Signals reach the pins from outside the outline on the pin's own layer:
  Metal3 on the west and east edges, Metal2 on the north and south edges.
- Inside, signals use Metal1 to Metal5 and the grid Metal5 and TopMetal1, so
  the block needs nothing on TopMetal2.

Not checked
-----------

On run padded-words-1, sign-off passed with 30 checks (SIGNOFF PASS), and
``make views``, ``make check-views``, ``make masks``, ``make metrics`` and
``make reset-race`` were run and passed. The following remains unchecked or
open.

- The views of run padded-words-1 have not been read by a chip flow. The
  model check above is the only use of them.
- The typical Liberty view is written and not compared with the block.
- The abstract is not compared with the GDS beyond its pins, which the model
  check matches against the Liberty.
- The SDC views were read back once against the netlist on run route-9,
  without a message, and not again on padded-words-1. The shift mode is not
  timed through the model.
- Sign-off's DRC and LVS treat the SRAMs as black boxes and do not check
  them inside. Its DRC ran 590 of the kit's KLayout rules on padded-words-1
  without a violation. It does not check density, and it runs none of the
  kit's extra rules in a design of this size. The extra rules ran on
  route-9 in a configuration of their own
  (``signoff/karpathos_corr_extra_drc.toml``, ``--only drc``) and found no
  marker, in 110 minutes on a shared machine, and again on padded-words-1
  (98 minutes), with no marker either.
- The block carries no Activ or metal fill. The kit's density rules, run
  once on padded-words-1 (``signoff/karpathos_corr_density.toml``), give
  69 markers, all of minimum density: global Activ, Metal1 to Metal5,
  TopMetal1 and TopMetal2, and the 25% coverage of 800 x 800 um windows on
  Metal1 to Metal5. The chip's fill must cover the block's area.
- One spare is connected in the hand-off database (``spare_50_mux2``). The
  other 943 have their inputs tied.
- The gate-level reset run of padded-words-1 cannot annotate 412 delay paths
  at each corner, all from the second input of spare gates whose inputs
  share one tie net. The run counts those and fails on any other. The
  spares sit on no path that the run checks; the used spare is annotated.
