SRAM pins on tracks, and the tree on the stitched placement
===========================================================

This run took the committed flow from the floorplan to global routing: the current RTL, the scan chains stitched after global placement (``flow/global_place_done.tcl``) and the SRAMs moved so that their pins lie on M4 tracks (``flow/macros.tcl``).

Pin access
----------

The first routing trial (``route_first.rst``) had every SRAM pin 18 to 42 nm off the M4 tracks, and its pin access warned about each of them before detailed routing failed at store SRAM 2:

.. code-block:: text

   [WARNING DRT-0418] Term u_peak.lines.buffer\[0\].sram.macro/rd_out[0] has no pins on routing grid

The pins lie 12 nm above a multiple of 48 nm from each macro's origin, and the tracks at 12 nm + 48 nm k. Every macro's origin is now a multiple of 48 nm, which moved the store up four rows (to y = 2.16 um) and each stack down by up to seven rows. The floorplan check passes on the placed database (53.3% of the L, 44.8% of the box, every sliced register on its site).

==========================================  ==============  ==============
Figure                                      first trial     this run
==========================================  ==============  ==============
Macros with origin on a 48 nm multiple      0 of 10         10 of 10
DRT-0418 and DRT-0419 warnings at access    2,002           0
==========================================  ==============  ==============

Global routing of the tree's database then ended with no overflow (25.0% of the resources used, 65,781 cells), and its repair started from a setup WNS of -37.3 ps at the slow corner over 488 endpoints, the worst in ``u_lanes.column[5].u_lane.stage2_q``. That repair and detailed routing had not finished when the work stopped, so whether the pins now route, and whether the M5 strap pair 2.4 um from the store SRAMs' pin edge still blocks them, is open.

Clock tree
----------

The scan chains add a hold path from every flop to the next, so hold repair after the tree inserted 7,259 buffers, against 2,987 on the unstitched placement.

==========  ======  ==========  ==========  ==========
Clock       Corner  Mean, ps    Max, ps     Skew, ps
==========  ======  ==========  ==========  ==========
core_clk    slow    337.8       402.4       100.3
core_clk    fast    211.8       270.0       84.3
cfg_clk     slow    91.8        93.6        4.3
cfg_clk     fast    54.0        55.7        3.6
==========  ======  ==========  ==========  ==========

The 594 core and 51 configuration registers on port paths lie at most 34.0 ps from their clock's mean (limit 44.5 ps). The SRAM leads against the earliest driving register are 74 to 99 ps at the slow corner and 37.6 to 59.0 ps at the fast corner, where store SRAMs 0 and 1 (41.8 and 37.6 ps) fall short of the 45 ps.

==================================  ==============
Figure after repair                 this run
==================================  ==============
Setup WNS, slow corner              -20.7 ps
Setup TNS, slow corner              -28.8 ps
Setup WNS, fast corner              +335.0 ps
Hold WNS, fast corner               +14.2 ps
Hold buffers                        7,259
==================================  ==============
