Detailed route
==============

The six-lane database with the sum register (commit dd97df6 stages, build ``flow_v2``) had no overflow and setup WNS +1.1 ps at global routing, but detailed routing did not finish. We looked for the cause in the router's own log and in the placed database before routing again.

What the router did
-------------------

The first pass took 46.5 minutes at 8 threads and left 17,125 violations, most of them on M2 and M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17125.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing      116    341      0   1067      0    387      0    109
   Recheck             12   2865      0   1789      0    525      0    136
   Short                0    952     29    409     16    358     39    156
   eolKeepOut           0   5007      0    539      0    463      0     84
   [INFO DRT-0267] cpu time = 05:50:21, elapsed time = 00:46:33, memory = 24360.23 (MB)

Its progress was uneven. Three of the ten steps (30 to 40%, 50 to 60% and 80 to 90% of the worker boxes) took about 30 of the 46 minutes, so a few regions hold most of the work. The second pass was stopped at 60% with 9,658 violations after 42 minutes and 28 GB.

Supply grid
-----------

The grid had M5 and M6 straps at the kit's 5.4 um pitch, and every M5 strap drops a via stack through M3 and M4 to each rail of its net: 36,153 V3 cuts in the router's region query. We rebuilt the grid at a 10.8 um pitch on the global-routed database and ran the first pass again with the same guides:

==========================  ===============  ================
Figure                      5.4 um straps    10.8 um straps
==========================  ===============  ================
V3 shapes (region query)    36,153           about half
Violations after pass 1     17,125           15,940
Pass 1, minutes             46.5             51.6 (1)
Peak memory                 25.8 GB          24.5 GB
==========================  ===============  ================

(1) with a second flow run sharing the cores.

The wider pitch removes 7% of the violations and none of the slow regions, so the grid is not the main cause. The wider pitch is kept, because the M7 straps and the M8/M9 mesh carry the current above M6.

Where the cells are
-------------------

The placed database shows two crowded places. The strip west of the r/z line buffers (x below 16 um) holds about 10,000 cells at 55 to 64% of its area, with the link input registers and 1,555 cells of ``u_merge``. Of the 6,123 hold buffers of the tree stage, 2,462 lie in its western 10 um, about five on each of the 512 link data inputs, whose port registers sit next to the pins. The lane array holds about 5,000 cells in every 10 um column at 50.9% of its area.

Next
----

- Route with 12 threads, since detailed routing runs alone (``ROUTE_CORES`` in the Makefile).
- Read the violation map of a later pass (the flow writes one every fifth pass) against the crowded strip, the line buffers' pin edges and the lane array.
- Not tried: cell padding, lower placement density in the west strip, a smaller hold margin on the link inputs.
