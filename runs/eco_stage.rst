ECO stage on the routed database
================================

The ECO stage (``flow/eco.tcl``) repairs the timing misses that the route stage leaves, on the route stage's filled database, and should reroute only the nets that it changes. Its first trial (runs/signoff_final.rst, section "The ECO stage") legalized 246 new cells with nothing held in place, reopened 1,331 nets, and was stopped at 831,999 router violations, 30% into the router's first pass. We read that trial's log and the database, reworked the stage, and ran it once on a copy of the clean build's route-stage results. The placement side is fixed. The router count is not: the reworked stage reached 848,871 violations at the same point, so the stage still does not run through, and it fails as it should.

Why the first trial moved so much
---------------------------------

The hold repair inserted 246 buffers, not two. Its closing line reads ``Inserted 2 hold buffers``, but the router's instance count rose from 65,980 in the route stage to 66,226, and the placer handled 57,986 cells where the database holds 57,740. The repair ran with the clock-tree stage's margin of 15 ps, which 219 endpoints missed:

.. code-block:: text

   [INFO RSZ-0046] Found 219 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   total displacement        252.9 u
   max displacement           17.7 u

The fillers were removed, so they are not the cause. The same database, with its fillers removed and nothing else changed, legalizes with no movement at all. Every unchanged cell was free to move, though, within the default window of 500 sites and 100 rows, so the 246 buffers pushed their neighbours by up to 17.7 um, and every net on a moved cell was reopened.

What the router did
-------------------

The routed database keeps the global-route guides of every net: 61,814 of its 62,214 signal nets carry both a wire and guides. The router reads every guide, assigns each one a track, and adds those track wires to the net before its first pass, whether the net has a wire or not. The first trial shows a track assignment of the whole design, as in the route stage (603,175 guides and 273,142 vertical track wires there):

.. code-block:: text

   [INFO DRT-0157] Number of guides:     604746
   [INFO DRT-0184] Done with 273827 vertical wires in 11 frboxes and 200071 horizontal wires in 7 frboxes.
       Completing 30% with 831999 violations.
       elapsed time = 00:08:49, memory = 30645.25 (MB).

The reworked stage removes the guides of every net that keeps its wire, and the router then read 571 guides and assigned 267 vertical and 190 horizontal wires. Its count at 30% of the first pass was still 848,871, so the track wires were not what the router counted. The kept wiring does not hold that many violations either. ``drt::check_drc`` on the route stage's database over a 30 um square of the lane array (x 100 to 130 um, y 60 to 90 um) reported 58 (40 Lef58EolKeepOut, 11 Metal Spacing, 5 Lef58SpacingEndOfLine, 1 Min Width, 1 Corner Spacing), the same with and without the fillers. At that density the whole core would hold a few thousand. So the count builds up inside the router's incremental first pass. Its cause is not found.

That pass is also slow and large. It visits the whole design even when 33 nets are open. Pin access is computed again for every instance first (16 minutes on 4 threads), and the pass took 16 minutes to its first 10% and held 29.2 GB at 30%:

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:59:49, elapsed time = 00:15:57, memory = 4576.58 (MB), peak = 4633.81 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:16:11, memory = 21076.50 (MB).
       Completing 30% with 848871 violations.
       elapsed time = 00:27:45, memory = 29233.60 (MB).

What the stage did in that run
------------------------------

- It removes the fillers first, and then records every cell and its master.
- A port register is moved to another clock leaf only when it comes within 2 ps of the skew window (5% of the period, 44.45 ps). The clock walk stays on one thread.
- Repair is ``repair_design`` with 2% slew and capacitance margins, then setup repair with no margin, then hold repair with a margin of 3 ps in place of 15.
- Every placed cell that is neither new nor resized is set LOCKED. ``detailed_placement -max_displacement {10 5}`` legalizes the rest, and the locked cells are set PLACED again.
- A net loses its wire only when its pins, their masters, places or orientations changed. New nets have no wire.
- After ``global_route -end_incremental``, every net that keeps its wire loses its guides. The script keeps them, so that a net named in DRT-1231 can be reopened with its guides and the router started again, three attempts at most.
- ``detailed_route`` may take up to 30 passes. From the fourth pass on it rips up around its markers, which includes those the route stage left.
- The stage fails unless the router's last count and its DRC report are both 0 and the design is routed. Only then does it write ``5_route.odb`` and print ``eco: done``.

The run
-------

The stage ran through ORFS's ``run`` target with ``NUM_CORES=4``, on the route stage's filled database of the clean build (83 router violations left by the route stage). We stopped it 28 minutes into the router's first pass, because the count showed the same failure and the pass held 30 GB while another flow run shared the machine. Nothing was written.

===================================  ========================  ========================
Figure                               first trial (12 threads)  this run (4 threads)
===================================  ========================  ========================
Port registers moved                 2                         1
Hold margin                          15 ps                     3 ps
Cells added                          246                       16 (3 slew, 13 hold)
Cells locked for legalization        none                      57,740
Cells moved by legalization          not counted               16
Displacement, total and largest      252.9 um, 17.7 um         6.86 um, 1.40 um
Nets reopened                        1,331                     17, and 16 new nets
Guides read by the router            604,746                   571
Vertical wires in track assignment   273,827                   267
Violations at 30% of the first pass  831,999                   848,871
Memory at 30% of the first pass      30.6 GB                   29.2 GB
Time to 30% of the first pass        8.8 min                   27.8 min
===================================  ========================  ========================

The one register moved is ``u_merge.merge_last_q``, 47.0 ps off the mean, about 21.4 ps after by the stage's estimate. ``u_store.store_data[38]`` (40.3 ps), which the first trial also moved, now lies inside the trigger and stays. ``repair_design`` found two slew violations and inserted three buffers in two nets. The hold repair found 13 endpoints under 3 ps and inserted 13 buffers. No cell was resized and no setup repair was needed.

Timing before the ECO, extracted by the stage and read for each corner, in ps:

======  ===============  ===============
Corner  Setup WNS (TNS)  Hold WNS (TNS)
======  ===============  ===============
slow    +14.0 (0)        +14.5 (0)
fast    +352.3 (0)       -0.1 (-0.2)
======  ===============  ===============

The run took 50 minutes until it was stopped, 6 of them before the router, and its peak resident memory was 30.5 GB. The log line that counts removed cells read 105,583, because the cells were recorded before the fillers were removed. The script was changed after the run to record them afterwards, and that change was not run.

Not run or not checked
----------------------

- Timing after the ECO, the router's final count, fill, and the written database: the run stopped before them.
- The DRT-1231 retry path never ran.
- ``repair_design`` margins of 2% were not compared with sign-off's slew check (three pins 0.6 ps over at FF).
- Why ``drt::check_drc`` finds 58 violations in one 30 um square while the route stage's router counted 83 in the whole design was not followed up.

Next
----

- Find what the router counts in its incremental first pass. With ``-drc_report_iter_step 1`` the router writes its markers after that pass, which would take well over an hour on 4 threads here, and the report names the rules and nets.
- Keep the ECO's router from running next to another detailed route: at 4 threads its first pass alone needs about 30 GB.

On the release database
-----------------------

The route stage of the release run (runs/signoff_release.rst) ended at zero router violations, so the ECO stage met a clean routed database. OpenROAD's extraction there read setup +1.8 ps at SS and hold -3.1 ps at FF, on nine endpoints: eight link input registers (``u_merge.port_data_q``, ``u_merge.port_first_q``) and the first register of scan chain 5 (``u_lanes.column[4].u_lane.window_q[0][0]/SI``, from ``scan_in[5]``). The stage was run four times on that database, each time from the same route-stage result:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Stage as run
     - Result
   * - 1
     - slew repair at a 2% margin, setup repair, swaps, hold buffers
     - 22 swaps; 2 slew buffers, 1 resize, 10 hold buffers; 16 nets reopened, 12 new; stopped by hand in the router's pin access
   * - 2
     - swaps, then repairs only for misses against the limits
     - 22 swaps; hold -3.0 ps at FF and 40 slew misses in OpenSTA's count remained, so the same 12 cells followed; stopped by hand
   * - 3
     - swaps only, rewiring repairs off, database written from the session
     - 22 swaps, nothing added or moved; sign-off read 32,234 routing rule violations and 11 shapes missing from the GDS, since the session's extraction had dropped the router's patches
   * - 4
     - as 3, with the swaps written onto a fresh copy of the route stage's database (the committed stage)
     - 22 swaps, routing and patches kept; sign-off's slack, routing and LVS checks on the result are in runs/signoff_release.rst

The 22 swaps are all input buffers and one placement buffer on the link and scan-input paths, LVT to RVT, each with at least 294 ps of setup slack. The worst miss moved only from -3.1 to -3.0 ps, because a BUFx2 is a small part of those paths' delay. The launching registers are candidates too since trial 3, but these paths start at ports. The misses that remain need a buffer each, which is a rewiring change: OpenROAD reads these paths about 3 ps worse than sign-off, which met hold on them (runs/signoff_release.rst). ``ECO_REWIRE=1`` turns the moves, buffers and resizing back on, and the incremental router pass that they need is the open item of this record.

The stage's lines of trial 4:

.. code-block:: text

   eco: route stage left 0 router violations
   eco: before slow: setup WNS 1.8 ps, TNS 0.0 ps, hold WNS 15.3 ps, TNS 0.0 ps
   eco: before fast: setup WNS 338.3 ps, TNS 0.0 ps, hold WNS -3.1 ps, TNS -16.4 ps
   eco: 0 port registers moved to another clock net (window 44.45 ps)
   eco: 22 cells swapped to a slower threshold voltage for hold
   eco: after the swaps: setup WNS 1.8 ps at SS, hold WNS -3.0 ps at FF, 40 slew and 0 capacitance misses
   eco: rewiring repairs off (ECO_REWIRE=1 turns them on); what misses above is left to sign-off
   eco: 0 cells added, 0 resized, 0 removed, 57255 locked for legalization
   eco: no cell added, moved or resized, routing kept as it is
   eco: kept fast: setup WNS 338.3 ps, hold WNS -3.0 ps
   eco: 22 swaps written onto the route stage's database

The stage in two sessions
-------------------------

Trial 3 showed that the session's extraction drops the router's patches from its wires. Every rewiring trial had extracted before routing in the same session, so the stage is now split (commit ea0f148):

- ``flow/eco.tcl`` extracts, reads the timing, makes the swaps and, with ``ECO_REWIRE=1``, the rewiring repairs, and writes them as a change list (``5_4_eco_changes.tcl``: other masters, new cells with their places, removed cells, new nets, and every pin of each net whose pins changed). Nothing of that session's database is written.
- ``flow/eco_route.tcl`` reads the route stage's database afresh and makes the list. Swaps that keep the footprint are made in place, with every wire and filler kept; other changes are legalized with every other cell locked, their nets reopened, routed, filled and checked as before. It writes ``5_route.odb`` first and then extracts the written wiring for the report.
- New swaps (``flow/vt_swap.tcl``): cells on setup paths under 5 ps at SS go to a faster twin where they keep 10 ps of hold slack at FF, and the driver of a net over the slew limit goes to a faster twin where that alone clears the net (runs/slew_repair.rst). Swap candidates are found by their database names, which keep brackets escaped; the timer's names had missed every register with a bracketed name.

Three trials on the release database, each from the route stage's result, 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Stage as run
     - Result
   * - 5
     - ``ECO_REWIRE=1``, setup margin 0
     - 22 hold swaps, 1 slew swap, 1 BUFx24 and 10 hold buffers; 11 cells moved 25.5 um in all; 22 nets reopened or new, 70 open for the router; the router's first pass grew to 11.2 GB in five minutes and was stopped (runs/slew_repair.rst)
   * - 6
     - swaps only, setup margin 0
     - 23 swaps made in place; after: setup +1.8 ps SS, hold -3.0 ps FF in OpenROAD, 32 slew misses (40 before)
   * - 7
     - swaps only, setup margin 5 ps (the committed default)
     - 24 swaps in place; one MAJx2 RVT to LVT; after, on the written database: setup +7.2 ps SS, hold -3.0 ps FF in OpenROAD, 32 slew misses

Trial 8 ran the second session of trial 5 once more (the same change list on the release database, 4 threads), with one change that is not in the committed stage: the nets that keep their wires also keep their guides. The router then track-assigned all 601,109 guides, as in trial 1, and its first pass read:

.. code-block:: text

   Completing 10% with 0 violations.     elapsed time = 00:12:05, memory = 18758.75 (MB).
   Completing 20% with 0 violations.     elapsed time = 00:18:19, memory = 24902.00 (MB).
   Completing 30% with 282 violations.   elapsed time = 00:21:52, memory = 25946.71 (MB).
   Completing 50% with 282 violations.   elapsed time = 00:41:07, memory = 26704.62 (MB).
   Completing 60% with 501 violations.   elapsed time = 00:52:32, memory = 27032.48 (MB).

Trial 1 also kept every guide but extracted in the same session, and counted 831,999 at 30%; the reworked run of the first section cleared the guides, also after extraction, and counted 848,871. Both counts of hundreds of thousands therefore came with an extraction in the session, and trial 8, without it, counted 282 at the same point. Trial 5, without extraction and with the guides cleared, was stopped before its first count, so whether it would have stayed small is not known. With the guides kept, the router redoes the whole first pass, at about the route stage's cost in time and memory. Trial 8 was still in its first pass, at 60%, when this record was written and the session ended; its end count and the timing after it are not known here.
