Sum register in the lane kernel
===============================

The first six-lane run reached global routing with the clock tree built and repaired (``make route`` on the six-lane placement of ``lane_count.rst``). Repair there left the slow corner at a setup WNS of -61.6 ps and a TNS of -265.0 ps, and the seven worst endpoints were the top bits of the phi sum in lanes 3 and 5:

.. code-block:: text

   u_lanes.column[5].u_lane.stage2_q[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1163.3 1224.9  -61.6 (VIOLATED)
   u_lanes.column[5].u_lane.stage2_q[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1179.3 1230.6  -51.3 (VIOLATED)
   u_lanes.column[3].u_lane.stage2_q[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1162.3 1202.7  -40.4 (VIOLATED)

The worst path runs from ``stage1_q[24]`` through 27 SLVT gates of about 35 ps each, 794 ps of logic in all: the two 3:2 compressor levels of kernel stage 2 and the 24-bit carry-propagate add behind them. Every gate on it was already SLVT, and the path had been the worst at every stage since placement (-20.3 ps placed, -34.8 ps after the tree), so sizing could not close it.

Kernel stage 2 now ends at the two compressor rows (``stage2_q``, two rows of 24 bits), and the add has an edge of its own (``sum_q``). The Booth selects and the normalization that go with a row move one edge later with it. This adds 48 flops to each lane in the RTL, 312 in all with the tags. Synthesis keeps 45 a lane, 294 in all, because three bits of ``stage2_q`` are constant in every lane. It adds one edge to the seed latency. The bench passes at six lanes (worst latency 19 edges in ``dense``, bound 22) and at eight (``make bench-lanes8``, 18 edges).

The extra flops needed a larger outline. The L at 53% grew to 290.412 um by 181.44 um (doc/floorplan.rst), and the flow ran again from synthesis.

=====================================  ==================  ==================
Figure                                 before              with ``sum_q``
=====================================  ==================  ==================
Synthesized cells                      50,100              50,728
Flops                                  9,032               9,326
Outline (um)                           289.224 x 180.63    290.412 x 181.44
Start utilization of the L             53.0%               52.9%
Placed cells without taps              51,864              51,718
Setup WNS / TNS at placement, SS       -20.3 / -64.2 ps    +66.5 / 0 ps
SLVT share at placement                5.5%                7.9%
Setup WNS / TNS after the tree, SS     -34.8 / -118.4 ps   +12.8 / 0 ps
Hold WNS after the tree, FF            +13.6 ps            +14.7 ps
Setup WNS / TNS after global route     -61.6 / -265.0 ps   +1.1 / 0 ps
Hold WNS after global route, FF        +15.0 ps            +14.9 ps
Cells after global route               60,847              59,676
=====================================  ==================  ==================

Placement figures are from ``make place-timing`` (ideal clocks, 5% derates and the specification's uncertainties), and ``make check-floorplan`` passes on both. The later rows are the flow's own reports after repair (``4_clock_tree.rpt``, ``5_global_route_timing.rpt``), with estimated parasitics.

The tree of the new run leaves three registers on port paths outside the sign-off window of 44.45 ps around the mean arrival at the slow corner: ``u_store.read_done_q`` at 47.8 ps and ``u_seed_out.seed_data[4]`` and ``[9]`` at 45.4 and 45.3 ps. The ECO stage (``flow/eco.tcl``) measures them again on extracted wires and moves any register more than 35 ps off onto a nearby tree net that brings it nearer the mean.
