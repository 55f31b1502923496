First placement: constraints and supplies
=========================================

The first placement of the full RTL (``make place``) finished, but the timing-driven global placement worked against a worst slack of -5.5 ns:

.. code-block:: text

   [INFO GPL-0106] Timing-driven: worst slack -5.5e-09
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [WARNING GPL-0999] Revert to iter: 2635 overflow: 0.192 HPWL: 642163838
   [INFO GPL-1014] Final placement area: 10113.07 (+23.99%)

Three faults were behind it.

- ``scan_en`` carries an input delay on each clock, since it reaches the scan flops and clock gates of both domains. With ``scan_en`` free in the flow, the 4 ns delay on ``cfg_clk`` was timed into every ``core_clk`` flop and clock gate. We first cut only the paths into the other domain, and then took all timing off ``scan_en`` in the flow (see ``place_convergence.rst``). The sign-off modes hold ``scan_en`` constant and never read these exceptions.
- The crossing exceptions name the synchronizer flops. The scan swap destroys and recreates every flop, and OpenSTA then kept each exception whose ``-to`` objects were gone as a blanket ``set_max_delay -from`` the clock. The canonical SDC written after the floorplan read ``set_max_delay -ignore_clock_latency -from [get_clocks {cfg_clk}] 889.0000`` with no ``-to``. ``flow/scan_swap.tcl`` now removes every exception from a clock after the swap. Reading the committed SDC again in that session crashed OpenSTA in ``make_path_delay`` (signal 11), so instead the make target copies the committed SDC over ``2_floorplan.sdc``, which placement and the later stages read. Sign-off reads the committed SDC itself, so it never saw this.
- The 5,400 buffers that placement and repair added had their supply pins unconnected, because ORFS runs ``global_connect`` only in its final report. The CI check (``flow/ci_checks.tcl``) failed on this database with ``CI-FLOW FAIL: place11325/VDD is not connected`` and 12,091 such lines. ``flow/supplies.tcl`` now runs ``global_connect`` after global placement, repair and detailed placement.

Timed again with the corrected constraints (``flow/report_place.tcl``), this placement gave:

====================================  =================  =================
Figure                                global placement   detailed placement
====================================  =================  =================
Setup WNS, slow corner                -126.1 ps          -136.6 ps
Setup TNS, slow corner                -9.07 ns           -9.27 ns
Setup WNS, fast corner                +227.1 ps          +228.6 ps
Hold WNS, fast corner (no tree)       -15.4 ps           -15.6 ps
Utilization of the L / of the box                        53.4% / 44.9%
Placed instances                                         65,116
====================================  =================  =================

The worst paths end at the merge's link counters (``u_merge.link_count_q``, 18 cells from ``u_merge.port_first_q``) and at the peak finder's threshold register (``u_peak.threshold_q``, a 36-way row select). The floorplan check passed on the placed database, with every sliced register on its site.

.. image:: place_constraints.png

Cells in grey gather in the lane array, the south strip and the merge strip. The store channels hold little logic, and the arm above the store is nearly empty.
