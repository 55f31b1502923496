Route congestion: where the first router pass fails
===================================================

The first pass of detailed routing in the sign-off run (run record "Whole sign-off on the routed database") left 15,207 violations, and three more passes took it to 83 in 123 minutes at 12 threads and 29.9 GB. Global routing of the same database had no overflow. We read that run's router and global-route logs and its placed, clock-tree and global-routed databases to find where the crowding is. We then tried soft placement blockages in one run through placement, clock tree and global route (the blockage trial below). Detailed routing was not run.

The figures per region come from ``flow/route_congestion.py`` on each database, and so do the pictures:

.. code-block:: text

   openroad -python -exit flow/route_congestion.py collect 5_1_grt.odb grt.json 5_route_drc.rpt
   python3 flow/route_congestion.py draw grt.json runs/route_congestion_m2.png M2

Density is the cells' area over the area of the rows in a region. For the global route, ``full`` is the share of gcells (0.57 um square, macros and notch left out) whose usage has reached the capacity that the layer adjustments leave. No gcell is over, since the global router ends without overflow.

The first pass
--------------

The router's log gives the first pass by type and layer only:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15207.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    190      0    178      0     29      0      3      0
   EOL                  0      0    692      0    138      0     83      0     10      0      1      0      0
   Metal Spacing       95      0    327      0    669      0    300      0     89      0     19      0      0
   Recheck             15      0   2682      0   1693      0    456      0    104      0     20      0      0
   Short                0      1    947     30    382     10    261     17    100      6     58      0      2
   eolKeepOut           0      0   4776      0    401      0    370      0     43      0     10      0      0

=============  ======  ===========================================================
Layers         Count   Largest types
=============  ======  ===========================================================
M2             9,424   end-of-line keep-out 4,776, recheck 2,682, short 947
M3             3,283   recheck 1,693, spacing 669, keep-out 401, short 382
M4             1,470   recheck 456, keep-out 370, spacing 300, short 261
V2 to V6       463     cut spacing 400
M5 to M7       456
M1 and V1      111
=============  ======  ===========================================================

M2 holds 62% of the markers, and M2 with M3 83%. The 4,970 recheck markers equal the step from the pass's last progress line (10,237) to its total, so they are added at the end of the pass, and about 10,200 are rule violations.

Where the first pass's markers lay was not recorded. The router writes a marker file after each pass whose number is a non-zero multiple of ``-drc_report_iter_step`` (5 in the flow), so never after pass 0, and one at the end (``5_route_drc.rpt``, the 83 survivors). The places below are inferred from the placement, the global router's usage per gcell and the survivors.

Where the crowding is
---------------------

===========================  =======  =======  ============  ====  ====  ====  ====  =========
Region (sign-off run)        Density  Density  Hold buffers  M2    M3    M4    M5    Survivors
                             placed   tree     after tree    full  full  full  full  of pass 3
===========================  =======  =======  ============  ====  ====  ====  ====  =========
merge strip                  45.3%    55.0%    2,221         22%   4%    0%    0%    0
lane array                   46.7%    50.6%    3,318         22%   5%    4%    4%    83
sliced columns, 2 um         74.3%    80.5%    609           42%   12%   13%   5%    13
lane array between columns   42.4%    46.0%    2,863         19%   4%    2%    4%    70
``u_rz`` top foot, 8 um      51.0%    57.1%    44            32%   28%   28%   28%   15
``u_rz`` pin edge, 4 um      36.2%    38.2%    42            13%   11%   9%    16%   0
``u_peak`` pin edge, 4 um    35.8%    39.4%    118           9%    12%   4%    22%   0
south strip                  8.8%     10.3%    751           5%    0%    0%    0%    0
store arm                    5.0%     5.5%     224           2%    0%    0%    0%    0
===========================  =======  =======  ============  ====  ====  ====  ====  =========

The merge strip is the core west of the ``u_rz`` stack above the stacks' foot (y = 32.4 um), and the lane array the space between the stacks' halos above it. The sliced columns are 2 um strips centred on the six columns of sliced registers. The top foot is the box 3 to 11 um east of the ``u_rz`` stack and 8 um up from the foot of its top macro (y = 131.76 um). The south strip is everything below the stacks' foot and west of the notch, and the store arm everything east of the notch's x. Hold buffers are the instances named ``hold*``. The global-route columns are from the global-routed database.

.. image:: route_congestion_density.png

Cell density of the sign-off run's global-routed database in 2 um bins, white at 0 and red at 70% or more. Macros are blue, the notch white, and the 83 survivors of pass 3 black.

.. image:: route_congestion_m2.png

Global-route usage of M2 in the same database, yellow at the share that the adjustment holds back (about 60% of the tracks) and red where a gcell is full.

- The sliced-register columns are the densest lines of the layout. ``flow/slices.tcl`` puts all 423 registers of a lane at one x (lane 2 at x = 87.156 um) on 423 of the 540 rows, and an ``SDFHx1`` is 1.35 um wide, so each column is a wall of scan flops whose pins line up row above row. Their M2 is full twice as often as the rest of the array, and their M3 and M4 three to five times as often.
- At the foot of each top line buffer the SRAM read port comes out. The 256 ``rd_out`` pins take the lowest 12.2 um of each ``fakeram7_64x256`` edge, one on every M4 track, and are routed to the read registers of all six lanes. 46 of the 83 survivors lie between y = 131.6 and 139.5 um, and in the top foot box M2 to M5 are all full in about 30% of the gcells. 24 survivors name an SRAM pin net (``rd_out`` of buffer 0 of either stack), and 2 a clock net.
- The tree adds 2,221 hold buffers to the merge strip, 1,824 of them in the 4 um next to the link pins, which takes it from 45% to 55%.

The placer fills the lane array and the merge strip up to its target density of 0.55, because the sliced registers, the SRAM pins and the link pins hold the logic there. The tree's hold buffers then add 4 points in the array and 10 in the merge strip, while the strip under the stacks stays at 10% and the store arm at 6%.

Cause
-----

The first pass fails on local pin access, not on global capacity. Its markers are end-of-line keep-outs, spacing and shorts on M2 and M3, the layers of the cells' pin access. The full gcells and the survivors lie where the placer packs the cells to its target density, and the worst places are the sliced-register columns and the read ports of the top line buffers, where the SRAM escapes on M4 and M3 meet the crowd. The global router cannot see this. With half of M2 held back it reports 30% usage on M2 and no overflow, while a fifth of the lane array's gcells are at their limit.

Fix: soft blockages for the global placer
-----------------------------------------

``flow/route_blockages.tcl`` is a hook for ``PRE_GLOBAL_PLACE_TCL``. It adds four soft placement blockages with a maximum density. The global placer fills only that share of their sites and applies its target density to it. Detailed placement, the tree's legalizer and fill ignore soft blockages.

==========================  ==================================  ========  ================
Blockage                    Box (um)                            Share     Density at 0.55
==========================  ==================================  ========  ================
``u_rz`` pin edge           49.288 to 52.288, 32.4 to 178.56    0%        none
``u_peak`` pin edge         137.994 to 140.994, 32.4 to 178.56  0%        none
lane array                  52.288 to 137.994, 32.4 to 180.36   80%       0.44
merge strip                 1.08 to 16.038, 32.4 to 180.36      70%       0.385
==========================  ==================================  ========  ================

The boxes follow the line buffers' positions. The pin-edge bands keep 2 um of rows beside each halo free of placed cells, the lane array's share pushes part of its logic out, and the merge strip keeps room for the link ports' hold buffers. The hook stops with an error when it finds no line-buffer stack, which it does on the synthesized database, where the macros have no place yet.

The blockage trial
------------------

The trial ran ``do-place do-cts do-5_1_grt`` of the committed flow (commit 88650a4) with the hook as ``PRE_GLOBAL_PLACE_TCL``, from the sign-off run's floorplan database, at ``NUM_CORES=4``. The sign-off run used 8 threads up to the tree and 12 for global routing, which alone can change a placement a little.

===========================  ==============  ==============  ==============  ==============
Region                       Density, tree   Density, tree   M2 full         M2 full
                             sign-off run    trial           sign-off run    trial
===========================  ==============  ==============  ==============  ==============
merge strip                  55.0%           39.1%           22%             12%
lane array                   50.6%           41.3%           22%             17%
sliced columns, 2 um         80.5%           76.2%           42%             39%
lane array between columns   46.0%           35.9%           19%             14%
``u_rz`` top foot, 8 um      57.1%           44.3%           32%             16%
``u_rz`` pin edge, 4 um      38.2%           13.3%           13%             3%
``u_peak`` pin edge, 4 um    39.4%           11.8%           9%              3%
south strip                  10.3%           17.8%           5%              9%
store arm                    5.5%            25.9%           2%              13%
===========================  ==============  ==============  ==============  ==============

In the top foot box M3, M4 and M5 went from 28%, 28% and 28% full to 19%, 22% and 9%. At the pin edges M2 cleared, but M3 and M4 stayed 6 to 11% full, since there the load is the SRAM escapes themselves. In the columns little changed, because the sliced registers are fixed.

=====================================  ==============  ==============
Figure                                 Sign-off run    Trial
=====================================  ==============  ==============
Global route overflow                  0               0
Extra iterations to clear it           2               11
Wire length                            681,871 um      773,402 um
M2 / M3 / M4 / M5 usage                30.1 / 30.6 /   36.0 / 36.8 /
                                       25.3 / 18.8%    29.5 / 21.6%
Setup before repair, slow corner       no violation    -179.0 ps,
                                                       156 endpoints
Setup WNS, slow corner                 +0.9 ps         +0.7 ps
Setup WNS, fast corner                 +322.7 ps       +281.7 ps
Hold WNS, fast corner                  +15.0 ps        -11.3 ps, 1 endpoint
Hold WNS, slow corner                  +33.8 ps        +25.4 ps
Hold buffers from tree / global route  6,552 / 217     6,490 / 1,541
Standard cells after global route      59,864          61,772
Area with macros                       23,916.7 um2    24,074.6 um2
Global route stage                     12.3 min        40.7 min (4 threads)
=====================================  ==============  ==============

Timing is the flow's own at global route (``5_global_route_timing.rpt``), after its repair unless the row says otherwise. Paths into and out of the SRAMs rest on their abstract views and are estimates. The trial's global route started from -179.0 ps at ``u_regs.core_read_data_q[4]``, where the sign-off run had no setup violation. Repair left -6.2 ps on one endpoint, and the final report after the hold repair read +0.7 ps. The hold miss is a scan hop between two ``u_regs`` flops on different gated clocks:

.. code-block:: text

   Startpoint: u_regs.threshold_entry[16].stage_q[10]$_DFF_P_
   Endpoint: u_regs.threshold_active_q[14][10]$_SDFF_PN0_
           -11.3   slack (VIOLATED)

The cost comes with the blocks that moved. In the sign-off run the placer put the register block ``u_regs`` in the lower half of the lane array (its registers' median at x = 107.8 um, y = 70.5 um). In the trial it went to the store arm (median x = 184.1 um, y = 59.9 um), and so did 1,884 hold buffers after the tree. The registers of ``u_merge`` left the merge strip for the lane array (median x from 13.2 to 54.9 um), and ``u_seed_out`` moved toward its pins on the notch's inner edge. The longer wires and both timing figures go with these moves, and the worst paths before repair end in ``u_regs`` and ``u_seed_out``. The global router's overflow during its iterations sat at the inner corner of the L (x = 170 to 175 um, y = 101 to 111 um), where the seed outputs leave.

.. image:: route_congestion_density_trial.png

Cell density of the trial's global-routed database, in the colours above, with the soft blockages outlined in green.

.. image:: route_congestion_m2_trial.png

Global-route usage of M2 in the trial.

The hook lowers the crowding where the survivors were, most in the top foot box and beside the pin edges. It costs 13% more wire, a setup repair from -179 ps at global route and a hold miss of 11.3 ps on a scan hop, and the sliced columns stay as they were. The moves of ``u_regs`` and ``u_seed_out``, which hold the worst paths, start inside the lane array, so most of the cost likely follows its share. We would take the hook into a full run only with that block held under the stacks, or with ``lane_share`` at 100 and the top foot left to the pin-edge bands. Neither was tried, and whether the first pass improves can only be told by the router.

Not tried
---------

- Keep ``u_regs`` in the strip under the stacks, where the floorplan intends the register block, with a region for its registers, so that the lane array's share no longer sends it to the store arm.
- Stagger the sliced registers in ``flow/slices.tcl``, for example alternate rows 1.5 um either side of the column centre, so that no two neighbouring rows put a flop's pins at the same x. The floorplan check would have to follow the new sites.
- Widen the pin-edge band to about 6 um beside the 12.2 um ``rd_out`` span of each line buffer only, and hold back more of M3 and M4 there for global routing with ``set_global_routing_region_adjustment``.
- Write the markers of every pass: ``DETAILED_ROUTE_ARGS = -droute_end_iter 3 -verbose 1 -drc_report_iter_step 1`` gives files after passes 1 to 3. ``set_debug_level DRT report 1`` in ``PRE_DETAIL_ROUTE_TCL`` should give pass 0 too.
- Turn the routability loop on again (``GPL_ROUTABILITY_DRIVEN = 1``) with the blockages. It diverged when placement started from a worst slack of -5.5 ns, which came from ``scan_en`` and has been fixed since (run record "Global placement: scan_en and the routability loop").

Not checked
-----------

- Detailed routing of the trial's database, so its first-pass count and run time are not known.
- The positions of the sign-off run's first-pass markers, which no file holds.
- Each blockage alone. The trial had all four, so their effects are not separated.
- Sign-off timing, the floorplan check and the CI checks on the trial's databases.
