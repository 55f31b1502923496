Global placement: scan_en and the routability loop
==================================================

Three placements after the first were stopped in global placement. Each started its timing-driven iterations from a worst slack of -5.5 ns:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 206, overflow: 0.634, keep resizer changes at: 1, HPWL: 536537037
   [INFO GPL-0106] Timing-driven: worst slack -5.5e-09

Timing the database after pin placement with the flow's SDC and no wires showed ``scan_en`` as the worst path. It reaches 10,009 scan flops and 125 clock gates, and before buffering its input buffer drove all of them:

.. code-block:: text

   u_lanes.column[0].u_gate.gate/SE (ICGx2_ASAP7_75t_L) 7253.6 14538.6 -7285.0 (VIOLATED)

That was with a multicycle of eleven core periods on ``scan_en`` already in place, since it changes only at the 10 ns pace of shift. Both sign-off modes hold ``scan_en`` constant by case analysis, so its paths are never timed at sign-off. The flow mode of the SDC now sets a false path from ``scan_en``. The scan paths themselves, from each flop's QN to the next SI, stay timed and will get their hold repair once the chains are stitched, and repair still buffers the net for slew and capacitance. The same database then read a worst slack of -20.4 ps without wires, at ``u_peak.compact[1].found[3]``.

The placer's first timing report still read -5.5 ns, so that figure comes from the unbuffered nets of the early, clumped placement (overflow 0.63) and not from the constraints. We did not trace it further. The routability loop then ran 26 iterations, ended with 15% of its tiles over capacity and did not reach its target. In the last of these runs the second timing-driven iteration removed 6,475 buffers and inserted 5,418, after which the placement diverged:

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-0101]    Iter: 2720, overflow: 0.195, keep resizer changes at: 1, HPWL: 652918135
   Iteration | Overflow |     HPWL (um) |  HPWL(%) |   Penalty
        2720 |   0.2354 |  6.305333e+05 |   -3.53% |  7.53e-06
        2920 |   0.2704 |  1.104797e+07 |   +1.33% |  1.35e-03
        4320 |   0.3019 |  1.142892e+07 |   -0.02% |  1.39e+08

The first placement had ended the same way, reverted to an iteration at overflow 0.192. We stopped this run and turned the routability loop off (``GPL_ROUTABILITY_DRIVEN = 0`` in ``flow/place.mk``), keeping timing-driven placement. Routing congestion is then left to global routing, where it has to be judged with the real router. The next run is recorded in ``place_timing.rst``.

=========================================  ==============  =============
Figure                                     before          after
=========================================  ==============  =============
Worst slack, pins placed, no wires         -7,285 ps       -20.4 ps
Global placement time                      over 20 min     see next run
Final overflow of global placement         0.19 (revert)   see next run
=========================================  ==============  =============
