grt-1: global route with Metal2 0.65 and Metal3 0.5
====================================================

The first global route after the clock tree (``cts-1``) took the layer
adjustments that had halved detailed routing time on another IHP block:
0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, set before global
routing so that placement kept its own figure of 0.3. The tracks are the
cells' grid (0.48 um across, 0.42 um along the rows).

It did not converge. After six rounds of 30 extra iterations, the congestion
report still listed gcells at the west end of the middle band, where the phase
bank and the shadow registers meet the front end, one or two Metal3 tracks
over::

   violation type: Horizontal congestion
   	comment: capacity:20 usage:22 overflow:2
   	bbox = (669.6000, 676.8000) - (676.8000, 684.0000) on Layer -

We stopped the run and tried two settings on the tree database in a scratch
session, with congestion allowed so that the end state could be read:

==============================  =========  ==========  ==========  ==========
adjustment (Metal2 / Metal3)    overflow   Metal2 use  Metal3 use  run time
==============================  =========  ==========  ==========  ==========
0.65 / 0.4                      2          42.8%       47.3%       4 min 49 s
0.5 / 0.3                       0          37.7%       43.5%       1 min 5 s
==============================  =========  ==========  ==========  ==========

The flow now sets 0.5 on Metal2 and 0.3 on Metal3 (``flow/pre_grt.tcl``), and
run grt-2 routed with no overflow.
