pdn-m5: Metal5 straps over the logic
====================================

The power grid plan has horizontal Metal5 straps over the whole core, crossing
the SRAMs' Metal4 supply pins and joined to the vertical TopMetal1 straps. The
committed grid (``flow/pdn.tcl``) has Metal5 only over the SRAMs, because
pdngen stopped whenever Metal5 straps were added to the core grid. We tried it
once more on the floorplan database of the full-size run (2.0 um Metal5
straps at a 75.6 um pitch, the committed TopMetal1 straps and SRAM grid).

=====  ======================================  ===============================  ===============
trial  core connections                        Metal5 strap placement           result
=====  ======================================  ===============================  ===============
1      Metal1 to Metal5, Metal5 to TopMetal1   offset 10 um                     PDN-0179
2      Metal1 to TopMetal1, Metal5 to          offset 10 um                     PDN-0179
       TopMetal1
3      as 2                                    VDD over a VDD rail, VSS 9 rows  PDN-0179
                                               higher over a VSS rail
4      as 3, with a failed-via report          as 3                             PDN-0179, no
                                                                                report written
5      as 2                                    both straps between two rails    PDN-0179
=====  ======================================  ===============================  ===============

Trial 1 leaves every rail unconnected, since Metal1 and Metal5 run in the same
direction and never overlap. In trials 2, 3 and 5 the rails are joined to
TopMetal1 everywhere except in a band of about 15.6 um around each Metal5
strap, for one of the two nets::

   [WARNING PDN-0178] Remaining channel (10.0800, 37.5800) - (634.5600, 53.1400) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (10.0800, 79.1600) - (634.5600, 94.7200) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

pdngen drops the stacked vias from those rails to TopMetal1 near a Metal5
strap, and its channel repair cannot add a strap there. We did not find the
rule behind the band width. Joining the rails to Metal5 directly would need a via array along the
whole length of each strap, which walls off Metal2 to Metal4. The grid stays as
committed, with Metal5 over the SRAMs only, and the deviation from the plan is
open. The static IR drop of the committed grid is judged by the sign-off run.
