timing-readings: port paths read three ways on route-11
=======================================================

Release 2.0 (run route-11) is signed off with its worst setup path at an
input port, ``s_axis_tuser[1]`` into ``u_core.u_stream_in.s_axis_tready``
in ``func`` at slow. Three of our own tools read that path differently.
We traced each difference to its cause and corrected the timing-class
script so that it reads what sign-off reads. We also wrote a check of the
hand-off Liberty views against sign-off at every port arc. Every figure
below is from route-11's frozen database and from the release run of
sign-off on it.

The worst input path
--------------------

=============================  =====================================================  ==========  ========
reading                        ``clk_core`` budgets count from                        late (ns)   slack
=============================  =====================================================  ==========  ========
sign-off                       ``u_core.u_stream_in.discarded_frames[5]``             1.966       +0.323
views, before                  ``u_config_xfer.u_padded_sync.q[11]``                  1.975       +0.313
views, after                   ``u_core.u_stream_in.discarded_frames[5]``             1.966       +0.323
timing classes, before         ``u_config_xfer.snapshot_core[11]``                    1.913       +0.375
timing classes, after          ``u_core.u_stream_in.discarded_frames[5]``             1.966       +0.323
=============================  =====================================================  ==========  ========

The start (``s_axis_tuser[1]``), the end, the data path (2.692 ns from
the port's input delay to ``D``) and the capture clock (1.786 ns) are the
same in all four. Only the register that the port budget counts from
differs. The constraints place every port budget with ``at_mean_arrival``,
which picks the register nearest the mean clock arrival while the SDC is
read, and an input's ``-max`` delay then counts from that register's late
clock arrival. The column "late" is that arrival with route-11's extracted
wires.

- Parasitics are not a cause. Sign-off's extraction of route-11, the flow's
  ``6_final.spef`` and the views' SPEF are the same extraction, equal byte
  for byte apart from the date line and the ``C_UNIT`` line, and all three
  scale it by 1.12, 1 and 0.88.
- Libraries are not a cause either. Sign-off, the views and the script all
  load the SRAM's -55 C view at the fast corner, because the SRAM has no
  -40 C view.
- Derates, propagated clocks, on-chip variation, and recovery and removal
  checks were in force in all three. Every register-to-register row of the
  script agreed with sign-off to 0.5 ps before the change.
- Timing classes. The script read the SDC before the parasitics, so
  ``at_mean_arrival`` measured a clock tree without wires and picked
  ``u_config_xfer.snapshot_core[11]``, whose late arrival with the wires
  read afterwards is 52 ps ahead of sign-off's register. Every ``clk_core``
  input read 52 ps optimistic and every ``clk_core`` output 52 ps
  pessimistic. ``clk_ring`` moved the same way by 77 ps
  (``u_config_regs.shadow_rate[112]``), and ``clk_rd`` the other way by
  122 ps (``u_read_reset.second``), so its input read pessimistic and its
  outputs optimistic.
- Views. ``flow/views.tcl`` read the parasitics first, but from a copy of
  the SDC without ``set_driving_cell``, so that ``write_timing_model`` would
  not fold the drivers into the arcs. Without a driver on the clock pins the
  nearest register is another one, which arrives 9 ps after sign-off's and
  took 9 ps from every ``clk_core`` input. The hand-off SDC named it too.
  The views now place the budgets with the drivers in place, as sign-off
  does, and name sign-off's registers (section "Liberty views corrected").

The corrected script loads the parasitics (SPEF, or the estimates of a
global-route or placed database) before the SDC and again after it, as
sign-off does, and states the propagated clocks, on-chip variation and
recovery and removal checks instead of relying on the defaults. It prints
the register that each clock's budgets count from. ``make timing-classes``
needs no other change. We ran the script directly, with the same ``C_UNIT``
scaling of a copy of route-11's ``6_final.spef`` as the Makefile recipe, two
runs at a time of two threads each.

Classes against sign-off
------------------------

The named rows of ``make timing-classes`` on route-11 after the change, in
ns. No endpoint is under 0.2 ns, so the rows by unit and class are empty in
every mode and corner.

=====================  ========  ========  ========  ========  ========  ========
row                    func      func      func      shift     shift     shift
                       slow      typ       fast      slow      typ       fast
=====================  ========  ========  ========  ========  ========  ========
``sram_read``          1.160     3.406     4.524     33.493    35.739    36.857
``add_write``          0.965     3.070     4.389     33.298    35.404    36.722
``sram_address``       4.960     5.498     5.799     37.293    37.831    38.132
``sram_enables``       4.106     4.985     5.474     36.439    37.318    37.808
``phase_accumulator``  0.411     2.825     4.138     3.590     4.617     5.182
``lane_product``       0.416     2.803     4.190     32.750    35.136    36.523
``dropped_words``      1.069     3.186     4.319     33.403    35.519    36.653
``tvalid_to_gates``    0.843     1.934     2.531     26.077    27.168    27.764
``ports_to_gates``     0.843     1.934     2.531     1.456     3.312     4.346
``all_gate_enables``   0.368     1.934     2.531     1.456     3.312     4.346
``core_inputs``        0.323     1.605     2.337     25.556*   26.838*   27.570*
``core_outputs``       2.281     2.813     3.089     27.514    28.046    28.323
``east_ports``         3.611     4.040     4.280     27.711    28.140    28.380
``core_to_rd``         3.815*    4.723*    5.217*    3.815     4.723     5.217
``rd_to_core``         4.899     5.339     5.571     4.899     5.339     5.571
``ring_to_core``       2.037*    3.624     4.510     2.037     3.624     4.510
``core_to_ring``       4.323     5.030     5.429     4.323     5.030     5.429
``reset_pins``         4.076     4.891     5.343     1.456     3.312     4.346
``clk_rd``             1.613     2.830     3.514     25.713    26.930    27.614
``clk_ring``           26.025    27.005    27.564    26.325    27.305    27.864
=====================  ========  ========  ========  ========  ========  ========

Sign-off lists the worst path of every endpoint with its startpoint. Each
row's worst path was looked up at its endpoint there. In 113 of the 120
cells above sign-off's worst path at that endpoint is the same path, and
the two figures agree to 0.5 ps. In the seven cells marked * sign-off's
worst path at the endpoint starts elsewhere (``m_axis_tready`` for
``core_to_rd``, ``u_ring_up_at_core.q`` for ``ring_to_core`` at slow, and
``u_config_regs.restart`` for ``core_inputs`` in ``shift``), so sign-off's
report holds no figure for the row's own path and these seven were not
compared. The 213 ``port_to_gate`` rows with a path were looked up the same
way. 212 have the same path in sign-off and agree to 0.5 ps. The one left
is ``u_core.u_stream_in.u_control_gate`` in ``func`` at slow, where
sign-off's worst path into the enable starts at ``u_fifo.write_gray[4]``. Before the change the largest difference
was 122 ps (``east_ports`` and ``clk_rd`` at slow).

Only rows that start or end at a port moved. In ``func``, in ns:

===============================================  ======  ======  ======  ======  ======  ======
row                                              slow    slow    typ     typ     fast    fast
                                                 before  after   before  after   before  after
===============================================  ======  ======  ======  ======  ======  ======
``core_inputs``                                  0.375   0.323   1.645   1.605   2.364   2.337
``core_outputs``                                 2.229   2.281   2.773   2.813   3.063   3.089
``east_ports``                                   3.733   3.611   4.116   4.040   4.341   4.280
``clk_rd`` (from ``m_axis_tready``)              1.491   1.613   2.754   2.830   3.453   3.514
``clk_ring`` (from ``ring_in_data[6]``)          26.102  26.025  27.048  27.005  27.590  27.564
port to ``u_core.u_front_gate``                  0.896   0.843   1.974   1.934   2.557   2.531
port to ``u_core.u_stream_in.u_control_gate``    1.584   1.531   2.378   2.339   2.829   2.802
port to ``u_fifo.u_read_data_gate``              1.748   1.870   2.965   3.042   3.629   3.690
===============================================  ======  ======  ======  ======  ======  ======

In ``shift`` the same rows moved by the same amounts.

Crossing and reset-pin bounds
-----------------------------

The crossings and the reset pins are bounded by ``set_max_delay
-ignore_clock_latency`` and never count from a reference register, so the
change left them as they were. Slack against the 6.0 ns bound, in ns:

==================  ========  ========  ========  ========  ========  ========
bound               func      func      func      shift     shift     shift
                    slow      typ       fast      slow      typ       fast
==================  ========  ========  ========  ========  ========  ========
``clk_core`` to     3.815     4.723     5.217     3.815     4.723     5.217
``clk_rd``
``clk_rd`` to       4.899     5.339     5.571     4.899     5.339     5.571
``clk_core``
``clk_ring`` to     2.037     3.624     4.510     2.037     3.624     4.510
``clk_core``
``clk_core`` to     4.323     5.030     5.429     4.323     5.030     5.429
``clk_ring``
reset pins          4.076     4.891     5.343     1.456     3.312     4.346
==================  ========  ========  ========  ========  ========  ========

The worst crossing is ``u_config_regs.restart`` into
``u_core.u_stream_in.frame_count[3]``. The worst reset-pin path in
``func`` is ``rst_core_n`` into ``u_core_up_at_read.stage[1]``, and in
``shift`` ``rst_ring_n`` through the reset bypass into
``u_config_regs.g_shadow[31].u_phase_gate``.

The trial's two global-route readings
-------------------------------------

Run record trial-2.0 gives the flow's worst slack at global route as
-0.36 ns and the script's as -0.128 ns, and puts the difference down to the
rebuilt global routes. The two read different databases. ORFS reports the
stage's timing before it runs ``flow/post_grt.tcl``, whose SRAM retap then
moves ``sram_clock_buffer_2`` from ``delaynet_36_clk_core`` to
``clknet_leaf_1_clk_core``. That net is on the launch branch of the FIFO's
read-pointer synchronizer, and the database that the stage writes is the
one after the move. Both readings time
``u_fifo.u_read_gray_sync.q[2]`` into
``u_core.u_dump_ctrl.dropped_words[13]``:

=================================  ===========================  ==========================
                                   flow report, before retap    script on ``5_1_grt.odb``
=================================  ===========================  ==========================
``delaybuf_36_clk_core``           fanout 2, 0.30 pF, 0.22 ns   fanout 1, 0.018 pF, 0.113 ns
``delaybuf_37_clk_core``           0.28 ns                      0.178 ns
launch clock at ``CLK``            2.77 ns                      2.537 ns
data path                          5.90 ns                      5.900 ns
required time                      8.31 ns                      8.313 ns
slack                              -0.36 ns                     -0.124 ns
=================================  ===========================  ==========================

The launch clock, 0.233 ns earlier, accounts for all but 3 ps of the
difference, and the data path is the same, so the global routes are not
the cause. The script's worst path on the trial database is a lane
product at -0.128 ns, and the dropped-word count follows at -0.124 ns. With the corrected script the trial database still reads
-0.128 ns and -1.435 ns TNS, but its port rows change. The west inputs go
from +0.320 to +0.276 ns, ``s_axis_tvalid`` into the gate enables from
+0.521 to +0.476 ns (finding S4), ``s_axis_tready`` and the east outputs from
+2.044 to +2.089 ns and ``clk_rd`` from +0.936 to +0.875 ns.

Liberty views against sign-off
------------------------------

``scripts/check_liberty.py`` compares the hand-off Liberty views with
sign-off at every port arc, by port, check (setup or hold), data edge and
clock. For sign-off's side it times the full layout in a session set up as
sign-off's, with sign-off's own parasitics of the release run, and it fails
unless that session gives the same reference registers as sign-off and the
same slack at every endpoint whose worst path in sign-off's report starts
or ends at a port (349 at slow, 361 at typical, 363 at fast, all within
1 ps). For the model's side it places the Liberty view in a one-instance
top under the hand-off SDC. Each budget is moved to the block's pins by the
arrival that sign-off reads at its reference register, late for ``-max``
and early for ``-min``, and the SDC's derates stay in force. An arc fails
if the model reads more than 5 ps more slack than sign-off, or if sign-off
times a port arc that the model lacks. ``make check-liberty`` runs it for
``func`` and ``shift``, each against sign-off's timing of that mode.

The first version of the check moved output budgets by the other arrival
(early for ``-max``, late for ``-min``) and dropped the derates at the top.
That hid two errors of the outputs that cancel to within 25 ps, as below.

Liberty views corrected
-----------------------

We traced four causes in route-11's views.

- ``write_timing_model`` times the block without any derate. A model written
  after ``unset_timing_derate`` is identical to one written with the 5%
  derates. Its clock-to-output arcs are therefore nominal, and so are its
  input constraints. A chip applies its own derates to the clock-to-output
  arcs like to any cell, but no cell or net derate reaches a setup or hold
  constraint. Every input arc read up to 0.266 ns optimistic at slow.
- The reset pins' constraints subtract the capture clock latency, which the
  ``set_max_delay -ignore_clock_latency`` bound does not count.
- The outputs' 7 to 25 ps at slow were the nominal clock-to-output arcs,
  about 5% of 2.3 to 3.2 ns, less the first check's move of each output
  budget by the early reference arrival, where sign-off reads the late one
  (127 ps for ``clk_rd``, 188 ps for ``clk_core``).
- The budgets were placed without the drivers (the 9 ps above).

``flow/views.tcl`` now runs each corner in two sessions. The first sources
``constraints/func.sdc`` as sign-off does, with the drivers, on-chip
variation, and recovery, removal and clock-gating checks. It writes the
block's reference timing, the hand-off SDC (slow corner) and a resolved copy
for the model, where each ``set_driving_cell`` is replaced by
``set_input_transition`` with the slew that the driver gives at its pin.
The second session writes the model from that copy and then rewrites all
243 setup and hold constraints of the inputs from its own derated timing.
A setup constraint is the worst path's delay from the pin plus the setup
time less the capture clock latency, and a hold constraint is the latency
plus the hold time less the delay. The reset pins' constraints have no
latency, so under the 6.0 ns bound they read what sign-off reads. The
largest changes at slow are +0.213 ns (setup) and +0.171 ns (hold) at
``s_axis_tuser[1]`` and +1.885 ns at ``rst_core_n``. The clock-to-output
arcs are left nominal, and the model fails to write if a constraint has no
timed path or a timed path has no constraint. The shift SDC is written as
before.

Model minus sign-off in ns, route-11 views (before) and the views of
``make views`` on route-11's database (after), both with the check as it
is now:

====================  =================  =================  =================  =================  =================  =================
ports, check          slow, before       slow, after        typ, before        typ, after         fast, before       fast, after
====================  =================  =================  =================  =================  =================  =================
inputs, setup         +0.098 to +0.255   +0.004 to +0.028   +0.064 to +0.156   +0.003 to +0.022   +0.045 to +0.100   -0.002 to +0.015
inputs, hold          +0.046 to +0.160   -0.031 to -0.009   +0.030 to +0.094   -0.025 to -0.003   +0.023 to +0.058   -0.016 to +0.002
scan inputs, setup    +0.067 to +0.125   +0.014 to +0.028   +0.048 to +0.084   +0.011 to +0.019   +0.036 to +0.059   +0.007 to +0.013
scan inputs, hold     +0.090 to +0.150   -0.031 to -0.015   +0.051 to +0.086   -0.021 to -0.012   +0.030 to +0.053   -0.014 to -0.007
outputs, setup        +0.029 to +0.043   -0.029 to -0.011   +0.011 to +0.015   -0.025 to -0.007   -0.001 to +0.007   -0.016 to -0.004
outputs, hold         -0.039 to -0.026   +0.010 to +0.026   -0.014 to -0.010   +0.007 to +0.023   -0.006 to +0.001   +0.003 to +0.015
scan outputs, setup   +0.029 to +0.032   -0.031 to -0.015   +0.011 to +0.012   -0.020 to -0.011   +0.002 to +0.003   -0.014 to -0.007
scan outputs, hold    -0.029 to -0.026   +0.013 to +0.028   -0.011 to -0.010   +0.010 to +0.019   -0.003 to -0.002   +0.006 to +0.012
reset pins, bound     +1.366 to +1.819   -0.009 to -0.000   +0.867 to +1.141   -0.008 to -0.000   +0.594 to +0.779   -0.005 to -0.000
optimistic arcs       350 of 462         227 of 462         350 of 462         226 of 462         242 of 462         219 of 462
====================  =================  =================  =================  =================  =================  =================

The check still failed on these views, by up to +0.028 ns at slow,
+0.023 ns at typical and +0.015 ns at fast. Written with no slew at the
clock pins, as before, the model's clocks came out about 30 ps early
instead. The cause is the pin drivers, and the next section removes it.

``make check-views`` passed on these views at slow and fast, and still
rejected the Liberty without ``m_axis_tlast``.

Pin drivers folded into the views
---------------------------------

At the top the ``sg13g2_buf_8`` that the hand-off SDC names drives the
Liberty pin capacitance of ``clk_core`` (0.131 pF) as a lumped load and
takes 0.084 ns at slow (late). In sign-off it drives the extracted net, and
the clock reaches the ``clk_core`` registers only 0.053 to 0.056 ns later
than in the model's session, where the pin has the driver's slew but no
driver. The top's clock was therefore about 30 ps late. The data pins carry
the same effect with their ``sg13g2_buf_4``, by an amount that differs from
pin to pin.

``flow/views.tcl`` now measures the difference and folds it into the arcs,
in three sessions per corner and mode:

- The corner session (drivers in place) records the clock arrival at every
  register clock pin, and for each data pin the arrival at the output of
  its input buffer, counted from the reference register of the pin's clock
  so that the budget drops out.
- The model session (driver slews only) records the same arrivals. The
  difference, pin by pin, is the driver shift that sign-off sees inside the
  block. An input that drives anything but a buffer stops the run.
- A pin session places the written model in a one-instance top with the
  named drivers and derates, and reads the arrival at each model pin. The
  pin is late by that arrival less the driver shift.

Each setup constraint gains the clock's early lateness and loses the data
pin's late lateness, and each hold constraint the other way round. A reset
pin's constraint takes no clock term, because its ``set_max_delay
-ignore_clock_latency`` bound counts no clock latency. The clock-to-output
tables and the clock insertion arcs are nominal and lose the mean of the
clock's early and late lateness. Where the shift spreads over a clock's
registers (2.5 ps for ``clk_core``) or over a pin's buffers, the constraints
take the side that is pessimistic for their check. The delay tables take the
mean.

The clock lateness at the model, from the pin session logs:

==============  ==================  ==================  ==================
clock           slow, late/early    typ, late/early     fast, late/early
==============  ==================  ==================  ==================
``clk_core``    +0.0306 / +0.0277   +0.0202 / +0.0182   +0.0135 / +0.0122
``clk_rd``      +0.0152 / +0.0138   +0.0119 / +0.0108   +0.0076 / +0.0069
``clk_ring``    +0.0311 / +0.0282   +0.0210 / +0.0190   +0.0141 / +0.0127
==============  ==================  ==================  ==================

These match the check's failures on the previous views (+0.0277 ns input
setup and -0.0306 ns input hold on ``s_axis_tvalid`` at slow). The data pins
are late by 0 to 21 ps at slow, the most at ``s_axis_tuser[1]``. The figures
are the same in ``shift``, which has the same drivers.

Model minus sign-off in ``func``, in ns, with the views of the previous
section (before) and with ``make views FINAL=build/route11
VIEWS=build/views_fix2`` (after):

====================  =================  =================  =================  =================  =================  =================
ports, check          slow, before       slow, after        typ, before        typ, after         fast, before       fast, after
====================  =================  =================  =================  =================  =================  =================
inputs, setup         +0.004 to +0.028   -0.002 to -0.000   +0.003 to +0.022   -0.004 to +0.000   -0.002 to +0.015   -0.003 to -0.000
inputs, hold          -0.031 to -0.009   -0.003 to +0.000   -0.025 to -0.003   -0.004 to +0.000   -0.016 to +0.002   -0.003 to +0.000
scan inputs, setup    +0.014 to +0.028   -0.000 to +0.000   +0.011 to +0.019   -0.004 to -0.000   +0.007 to +0.013   -0.003 to -0.000
scan inputs, hold     -0.031 to -0.015   -0.003 to -0.000   -0.021 to -0.012   -0.000 to -0.000   -0.014 to -0.007   -0.000 to -0.000
outputs, setup        -0.029 to -0.011   +0.000 to +0.005   -0.025 to -0.007   -0.004 to +0.004   -0.016 to -0.004   -0.002 to +0.004
outputs, hold         +0.010 to +0.026   -0.004 to -0.000   +0.007 to +0.023   -0.004 to +0.004   +0.003 to +0.015   -0.004 to +0.002
scan outputs, setup   -0.031 to -0.015   +0.000 to +0.001   -0.020 to -0.011   +0.000 to +0.001   -0.014 to -0.007   +0.000 to +0.001
scan outputs, hold    +0.013 to +0.028   -0.000 to -0.000   +0.010 to +0.019   -0.001 to -0.000   +0.006 to +0.012   -0.001 to -0.000
reset pins, bound     -0.009 to -0.000   -0.000 to +0.000   -0.008 to -0.000   -0.000 to -0.000   -0.005 to -0.000   +0.000 to +0.000
optimistic arcs       227 of 462         0 of 462           226 of 462         0 of 462           219 of 462         0 of 462
====================  =================  =================  =================  =================  =================  =================

The largest difference left is +0.0047 ns at slow (``s_axis_tready``
setup), +0.0045 ns at typical and +0.0041 ns at fast, all at outputs. It is
the output's own share of its clock-to-output table, interpolated between
the index points at the 10 and 50 fF port loads, and it sits within 0.3 ps
of the 5 ps tolerance.

Shift views
-----------

``make views`` now writes a Liberty view per corner for ``shift`` too
(``karpathos_corr_shift_<corner>.lib``, library
``karpathos_corr_shift_<corner>``), from ``constraints/shift.sdc`` by the
same three sessions, and its slow corner writes the hand-off
``karpathos_corr_shift.sdc``. That SDC is the same as before apart from
its header. The shift view has the same pins and arcs as the ``func`` view
and one constraint more (``rst_ring_n`` fall on ``clk_core``). Its reset
constraints are those of the bypass, which reaches every register.

The ``func`` view does not bound ``shift``. Against sign-off's ``shift``
timing at slow it is 4 arcs optimistic, all at the reset pins:

==============  =========  ==============  ==============
reset pin       edge       sign-off (ns)   ``func`` view
==============  =========  ==============  ==============
``rst_core_n``  rise       2.7047          4.0760
``rst_rd_n``    rise       3.3223          5.1787
``rst_ring_n``  fall       1.5308          5.3267
``rst_ring_n``  rise       1.4558          5.2998
==============  =========  ==============  ==============

The other 458 arcs of the ``func`` view are within the tolerance, from
-0.004 to +0.005 ns. With the shift view the check passes in both modes:

================  ======  ==========================  ====================  ==================
corner            mode    sign-off paths matched      optimistic arcs       largest model-so
================  ======  ==========================  ====================  ==================
slow_1p08V_125C   func    349                         0 of 462              +0.0047
typ_1p20V_25C     func    361                         0 of 462              +0.0045
fast_1p32V_m40C   func    363                         0 of 462              +0.0041
slow_1p08V_125C   shift   2238                        0 of 462              +0.0047
typ_1p20V_25C     shift   2249                        0 of 462              +0.0045
fast_1p32V_m40C   shift   2251                        0 of 462              +0.0041
================  ======  ==========================  ====================  ==================

In ``shift`` the reset pins read sign-off's slack to 0.1 ps at every
corner.

Checks run
----------

All figures in the three sections above are from run route-11. The views
were made with ``make views FINAL=build/route11 VIEWS=build/views_fix2``,
twice with identical Liberty, slack and SDC files (6 min 19 s and
6 min 39 s). The checks ran with ``FINAL=build/route11
VIEWS=build/views_fix2``, ``SIGNOFF_PARASITICS`` set to sign-off's route-11
parasitics and ``SIGNOFF_TIMING`` to route-11's sign-off timing folder,
which now holds one folder per mode.

- ``make check-liberty`` passes in ``func`` and ``shift`` at all three
  corners.
- ``make check-liberty-fails`` plants the 0.5 ns late ``m_axis_tvalid`` in
  the slow view of each mode and needs the check to fail on that pin.
  It passes. In both modes the check reports ``m_axis_tvalid`` hold at
  +0.4727 ns (fall) and +0.4719 ns (rise).
- ``make check-views`` passes at slow and fast on the ``func`` views and
  still rejects the Liberty without ``m_axis_tlast``. It does not look at
  the shift views.
- The ``func`` view against ``shift`` sign-off (the table above) was run
  once with ``scripts/check_liberty.py --mode shift --lib`` directly, with
  the sign-off figures of the ``shift`` check reused.

The check also stops with a failure when a view, the hand-off SDC or
sign-off's report is missing, or when the figures of a run end early.

Not checked
-----------

- The seven class cells and the one gate row named above, where sign-off's
  report has no figure for the same path.
- Hold in ``make timing-classes``, which reads setup only.
- The clock insertion arcs (``min_clock_tree_path`` and
  ``max_clock_tree_path``) carry the driver fold but are not compared.
- Every arc holds for the drivers that the hand-off SDC names. The fold is
  the difference for those drivers, so a chip driver of another strength or
  with a slower edge is not covered.
- The largest output difference is +0.0047 ns against the 5 ps tolerance
  (section "Pin drivers folded into the views").
- ``make check-views`` covers the ``func`` views only.
- The stops of the driver fold (a pin with no arrival or no driver shift, a
  table with no fold) were not tried on a bad input. The stop on an input
  that drives no buffer fired once, on the antenna cell of
  ``s_axis_tdata[10]``, before cells without an output were passed over.
- We did not run ``make timing-classes`` through the Makefile itself, only
  the script with the same arguments.
