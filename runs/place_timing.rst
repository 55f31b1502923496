Placement with setup repair
===========================

This run placed the RTL as of the synthesis of 57,393 cells (22,671 um2 with the macros, 10,009 flops), with the routability loop off and a setup repair added after ORFS's repair of slew and capacitance (``flow/place_repair.tcl``, run as ``POST_RESIZE_TCL``). It was run twice, the second time with the row under the notch cut (``ci_notch_rail.rst``), and the figures below are the second run's. Global placement converged in 381 iterations and about 330 s:

.. code-block:: text

         381 |   0.0996 |  5.802661e+05 |          |  4.13e-05 |

Global placement alone left the lane kernel, the merge counters and the register read path about 106 ps short. The repair at placement closed most of it with threshold swaps:

.. code-block:: text

   [INFO RSZ-0094] Found 345 endpoints with setup violations.
       0* | ... | -106.037 |  ... |    345 | u_regs.core_read_data_q\[2\]$_SDFFCE_PN0P_/D
    final | ... |   -1.849 |  ... |      1 | u_lanes.column\[5\].u_lane.stage2_q\[23\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 173 instances: 41 up, 0 up match, 0 down, 132 VT

Detailed placement moved cells 0.3 um on average and 37.1 um at most, and cost about 7 ps. Timed with the committed SDC in the flow's mode (``make place-timing``, ideal clocks, 5% derates):

==========================================  =================  =================
Figure                                      global placement   detailed placement
==========================================  =================  =================
Setup WNS, slow corner                      -106.0 ps          -8.8 ps
Setup TNS, slow corner                      -8,733 ps          -68.8 ps
Setup WNS, fast corner                      +329.9 ps          +337.1 ps
Hold WNS, fast corner (no tree yet)         -15.9 ps           -15.8 ps
Placed cells without taps                   59,110             59,141
SLVT share                                  6.1%               6.3%
Utilization of the L / of the box                              53.3% / 44.8%
==========================================  =================  =================

The target at placement is a WNS within 44 ps of zero at the slow corner, which this run meets. The twenty worst endpoints left are all within 9 ps and sit in the lane kernel: ``stage2_q``, the last compressor level and the 24-bit carry-propagate add, and ``phi_bin``, which is ``stage4_q``. The worst path, ``u_lanes.column[1].u_lane.stage1_q[25]`` to ``stage2_q[22]``, has 24 cells and 759 ps of logic after the clock-to-output, against the plan's 450 ps a stage, and closes only because repair moved it to SLVT. Stage 2 is where the RTL has the least margin. The floorplan check and ``signoff run --early`` passed on this database. The hold figures are before the clock tree and its hold repair.

.. image:: place_timing.png

The lane array is evenly filled around its eight columns of sliced registers, and the merge strip and the south strip hold the merge and the register block. Store channel B and the arm above the store hold almost no logic, so the store could stand closer to the array.

Not checked here: routing congestion (the routability loop is off, so global routing must judge it), the clock tree, and hold. ``scan_en`` is repaired into a chain of over twenty buffers, which is untimed in both sign-off modes.
