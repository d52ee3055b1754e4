equiv-1: sequential equivalence of the release 1.1 clock gates against release 1.0
====================================================================================

Release 1.1 (5ee6918) put the control registers of stream_in, corr_ctrl,
dump_ctrl and acc_bank behind new clock gates and hung the phase bank and
frame buffer gates behind a second gate. We proved, unit by unit, that
every changed unit computes the same as its release 1.0 (064087d) copy with
scan_en held at 0. The run was::

   make equiv-units

It read both releases of each unit with ``git show``, built one miter per
unit and ran a k-induction proof with SBY (smtbmc, z3) at depth 8, two
proofs at a time, each under a time-out of 1800 s. All 13 proofs closed in
11 s of wall time::

   13 proofs, 0 not proved, 11 s
   EQUIV PASS

corr_core changed only by the ``scan_en`` hookup of ``u_corr_ctrl``, which
feeds the new gate's test enable. The script checks that this one line is
the whole change and proves nothing else there. corr_pkg, clock_gate and
the SRAM wrapper are the same in both releases.

Method
------

Each miter instantiates the release 1.0 unit (renamed with the suffix
``_r10``) and the release 1.1 unit (``_r11``) on one clock, one reset and
shared inputs. It asserts that the outputs agree in every cycle, under the
conditions listed further down. Auxiliary assertions that corresponding
registers agree make the induction close. They are proved together with
the outputs and never assumed. The units' own assertions (the read-write
collision check of acc_bank and the latency check of corr_ctrl) are left
out, because their inputs are free here.

Clock gates
~~~~~~~~~~~

Both releases get the same proof model of ``clock_gate``. We kept the gate
as a black box and a small netlist pass turned every register behind it
into an enabled register of the gate's input clock, with
``enable | test_enable`` as its enable. For a register behind two gates the
two enables are ANDed. This is the kit's functional model of
sg13g2_slgcp_1 (GCLK = CLK & latch(GATE | SCE), latch transparent while
CLK is low) on the assumption that the enable settles before the rising
edge of the clock, which the clock gating checks of timing sign-off
cover. The pass stops on any other use of a gated clock, on a falling-edge
register behind a gate and on cell types that it does not handle.
``scan_en`` is tied to 0 in every miter.

The front clock of stream_in and phase_bank comes from a gate in corr_core
whose enable is stream_in's ``front_enable``. In the miters this enable is
a free input, which covers the real one.

SRAM
~~~~

In acc_bank the SRAM wrapper is replaced by a model whose read port loads
a free word when ``read_enable`` is high and holds it otherwise, as the
kit's behavioural model of the two-port macro does. The free word is the
same in both copies. The miter compares the macro's inputs as outputs:
``read_enable`` and ``write_enable`` in every cycle, the read address while
reading, and the write address and data while writing. A first difference
of these pins is therefore reported before it could change a read.

Reset and initial state
~~~~~~~~~~~~~~~~~~~~~~~~

- ``rst_n`` is low in the first cycle and free after it, so resets in the
  middle of operation are covered. SBY models the asynchronous reset at
  cycle level (async2sync).
- Every register bit of one copy has a partner of the same name in the
  other, and each pair starts equal. For registers with a reset this is
  overridden by the first cycle. Registers without a reset (the frame
  buffer, the phase and rate registers, the token queue, slot and lane
  registers, the SRAM addresses and data, the dump buffer and queue words)
  therefore start with equal but otherwise free values in both copies.
- All other inputs are free in every cycle, except for the interface
  conditions below.

Interface conditions
--------------------

Release 1.1 leaves some registers without a reset holding stale values
while their gate is closed, where release 1.0 reloaded them in every
cycle. Those outputs are compared only while their consumer reads them,
and the consumer's miter gives its two copies different values in the
other cycles. Each condition that a miter assumes is proved as a guarantee
in the miter of the unit that drives it.

+------------------------+-----------------------------------------------+------------------+
| signals                | equal in both releases                        | proved in        |
+========================+===============================================+==================+
| token_half,            | while token_valid is high                     | stream_in        |
| token_channel          |                                               |                  |
+------------------------+-----------------------------------------------+------------------+
| slot_index,            | while slot_valid is high                      | corr_ctrl        |
| slot_bank_half,        |                                               |                  |
| slot_channel,          |                                               |                  |
| slot_first             |                                               |                  |
+------------------------+-----------------------------------------------+------------------+
| dump_slot_address      | while dump_slot is high                       | corr_ctrl        |
+------------------------+-----------------------------------------------+------------------+
| product_slot           | two cycles after slot_valid, with no reset    | corr_ctrl        |
|                        | between                                       |                  |
+------------------------+-----------------------------------------------+------------------+
| dump_grant             | equals dump_request, and dump_request         | corr_ctrl,       |
|                        | implies dump_active                           | dump_ctrl        |
+------------------------+-----------------------------------------------+------------------+
| every other output     | in every cycle                                | each unit        |
+------------------------+-----------------------------------------------+------------------+

The acc_bank miter assumes the slot, dump address and product conditions.
corr_ctrl assumes the token condition. dump_ctrl assumes that a grant comes
only while ``dump_active`` is high, and compares ``start_channel`` only
with ``frame_start``. Without that grant condition dump_ctrl is not
equivalent, because release 1.0 advances its slot counter and landing
flags on a grant while idle, and release 1.1 does not clock them then.

Results
-------

=============  ======================  ========  ======
unit           method                  result    time
=============  ======================  ========  ======
frame_buffer   k-induction, smtbmc z3  proved    1 s
phase_bank     k-induction, smtbmc z3  proved    4 s
stream_in      k-induction, smtbmc z3  proved    1 s
corr_ctrl      k-induction, smtbmc z3  proved    2 s
dump_ctrl      k-induction, smtbmc z3  proved    2 s
acc_bank 0     k-induction, smtbmc z3  proved    1 s
acc_bank 1     k-induction, smtbmc z3  proved    2 s
acc_bank 2     k-induction, smtbmc z3  proved    1 s
acc_bank 3     k-induction, smtbmc z3  proved    1 s
acc_bank 4     k-induction, smtbmc z3  proved    1 s
acc_bank 5     k-induction, smtbmc z3  proved    1 s
acc_bank 6     k-induction, smtbmc z3  proved    1 s
acc_bank 7     k-induction, smtbmc z3  proved    1 s
=============  ======================  ========  ======

acc_bank was proved once for each value of ``BANK``, because its slot
decode depends on it. The widest sum in these units has 24 bits (the phase
accumulators), and z3 was used throughout.

Planted faults
--------------

``scripts/equiv/run --planted`` removes one enable term of one gate in
each release 1.1 unit and runs the same proofs. Every proof failed with a
counterexample in its base case, and the run exits with status 1. The
first failed assertion of each is listed below. For phase_bank it is the
auxiliary assertion on the phase registers, which the outputs read only
through the front-clock select registers::

   frame_buffer  write_half term of the pair gate         output samples, step 1
   phase_bank    cfg_take term of the bank gate           phase registers, step 1
   stream_in     cfg_pending term of the control gate     output cfg_take, step 2
   corr_ctrl     dump_slot term of the control gate       output dump_slot, step 3
   dump_ctrl     swap term of the control gate            output dropped_words, step 2
   acc_bank 0-7  write_enable term of the bank gate       SRAM write_enable, step 5
   planted faults found with a counterexample: 13 of 13

Strict comparison, a listed miss
--------------------------------

``scripts/equiv/run --strict`` shares every input, drops the grant
condition and compares every output and every SRAM pin in every cycle. It
fails for all eleven proofs that it runs:

- stream_in: ``token_half`` and ``token_channel`` differ in step 1, while
  ``token_valid`` is low.
- corr_ctrl: ``slot_index``, ``slot_bank_half``, ``slot_channel`` and
  ``slot_first`` differ in step 1, while ``slot_valid`` is low.
- dump_ctrl: ``dump_address`` differs in step 2 after a grant without an
  active dump.
- acc_bank, every bank: the SRAM read address, write address and write data
  differ in step 5 while their enables are low, because release 1.1 also
  loads them in the cycle that ``write_enable`` adds to the gate.

These differences are the stale values that the interface conditions
exclude. No output in the table above differs while it is read.

Not proved
----------

- The composition. We matched each assumed condition to its guarantee by
  reading the miters and corr_core. No proof of corr_core as a whole was
  run.
- The units between the changed ones (rotator, operand_xbar, cmac_lane,
  result_xbar) are the same RTL in both releases. That their outputs agree
  follows from equal inputs and equal initial state, and was not proved
  here. The product condition of acc_bank relies on it.
- Power-up state. Registers without a reset start equal in both copies,
  so the proofs say nothing about two chips that power up with different
  values in them.
- Scan. Only ``scan_en`` = 0 was covered.
- The units' own assertions, which their benches check.
- The gate model itself is taken from the kit's functional model of the
  cell, with enables that meet the gate's setup time.
