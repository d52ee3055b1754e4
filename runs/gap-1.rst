gap-1: a wider column gap, and fences that did not help
=======================================================

On route-3b most of the setup, slew and capacitance misses sat on nets that
join a bank channel to the middle band and were routed round the west end of
the SRAM array. We counted such nets on the placement of place-1
(``scripts/crossing_nets.tcl``): 449 nets with pins in the middle band and in a
channel east of the front end, about 225 a channel, against about 100 usable
tracks in the 40 um column gap. The plan had about 40 a side, on the
assumption that the dump buffer halves stay in the channels. They do not.
The largest groups were::

   150  u_core.g_bank[] in channel        (read-data registers to unnamed logic in the band)
   125  u_core.u_dump_ctrl in mid          (dump buffer and its multiplexer in the band)
    45  u_core.g_bank[] in mid             (bank registers drawn into the band)

We tried two cures and judged both at global route, on a placement with the
stock wire estimates and a global route with the fitted ones (run record
rc-fit), before any post-route repair (``scripts/grt_probe.tcl``):

- gap100: ``COLUMN_GAP`` of 100 um in place of 40, 208 tracks a layer.
- gap100f: the same gap, and the bank logic with the dump buffer halves fenced
  into their channels (exclusive regions over each channel, with the unnamed
  cells whose loads all lie in a channel added to it, 3,048 cells a channel).

=================================  =========  =========  =========
figure                             place-1    gap100     gap100f
=================================  =========  =========  =========
nets joining band and channel      449        457        689
global-route wirelength (m)        3.25       3.17       4.19
nets with over 1.5 mm of guides    111        55         117
setup WNS, func, slow (ns)         -1.296     -0.502     -2.102
setup TNS (ns)                     -38.4      -8.6       -76.8
overflow                           0          0          0
=================================  =========  =========  =========

The wider gap carries the same crossing nets without the detour, and halves
the long nets. The fences kept every bank cell in its channel, but the dump
multiplexer cannot follow its registers, so the 128 buffer outputs of each
channel crossed instead of the 128 read-data bits. The fenced placement also
pushed the phase bank, the lanes and the operand crossbar into new shapes, and
its wirelength rose by a third. A first attempt at the fences also left the
1,269 tie cells of the SRAMs' unused pins outside the regions, in the middle
band, because the halos lay outside the fence boxes.

The gap is 100 um from run route-4 on, and the fences were dropped. The front
end loses 60 um of width (doc/specification.rst, section "Floorplan").
Placement with the fitted estimates was not compared separately; route-4
uses both.
