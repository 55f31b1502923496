Hold margin where the step to extraction bites
==============================================

The run of runs/signoff_final.rst (commit 2d3181b, clean checkout) met hold at global route with the flow's margin of 15 ps everywhere, and sign-off then found three endpoints 1.1 ps short at FF, all from ``scan_in[5]``. Its clock-tree stage had added 6,552 hold buffers, 2,654 of them on the link inputs (five to six a bit) and 2,822 in the merge strip west of x = 16 um. A flat margin that is too small at a few endpoints and too large at most of them costs both a miss and area where routing is tightest. This record measures where the step from the global-route estimate to the extracted wires falls, and puts the margin there.

The step per class
------------------

For each of the 13,197 hold endpoints that both reports list, we subtracted the slack at global route (estimated wires, the flow's report at FF) from sign-off's slack at FF on the extracted database of the same run. A negative step means that extraction made hold worse. The classes follow the endpoint's pin and where its path starts:

=====================================  ======  ==========  ==============  ============
Endpoints                              Count   Mean, ps    1st pct., ps    Worst, ps
=====================================  ======  ==========  ==============  ============
Store data registers (D)               188     -4.4        -18.2           -21.2
From scan inputs                       7       -6.9        -18.6           -18.6
From link and register inputs          554     +0.3        -7.9            -14.1
Other scan inputs (SI)                 8,859   -0.5        -4.6            -12.4
Other data pins (D)                    3,385   -0.6        -3.8            -10.1
SRAM inputs                            204     -2.6        -9.0            -9.1
=====================================  ======  ==========  ==============  ============

Two classes step by more than the 15 ps that the flow kept: the store data registers, whose D nets run from the SRAM outputs across the store arm on M4 and M5, and the paths from the scan inputs, which run from the west-edge pins to the first register of each chain. Everywhere else the worst step is 14.1 ps or less, and 99% of the endpoints step by 8 ps or less.

The fix
-------

The clock-tree stage's hold margin (``HOLD_SLACK_MARGIN``) is 14 ps, and only the flow mode of the constraints adds 10 ps more where the step was measured to bite: ``set_input_delay -min -10`` on ``scan_in[0]`` to ``scan_in[6]`` and ``set_clock_uncertainty -hold 18`` on the clock pins of the store data registers (block "FLOW HOLD MARGIN" of the constraints, with its reason). Sign-off's modes do not carry that block. The ECO stage reads the constraints again and takes the block back out before it measures, so it repairs against extracted wires and the specification's own figures with a margin of 3 ps.

The link registers
------------------

The link input registers' clock comes on M5 from the tree's east side, and in the same run it arrived 11.7 ps after the mean of the registers on average and 19.0 ps at most (FF). A late capture clock on a register whose data comes straight from a port costs hold buffers on every bit. One experiment moved the 106 leaves that drive them one level up the tree (retap). Their arrival fell to 9.2 ps after the mean on average, but spread from -12.4 to +25.0 ps; the register-to-register skew at SS rose from 72.4 to 99.0 ps, and the hold buffers on the link inputs rose from 2,654 to 2,956 (that trial also gave the link inputs 10 ps more margin, which accounts for part of the rise). The retap was dropped. What stays is the move of single port registers more than 30 ps from the mean to a leaf within 30 um after the tree is built (runs/signoff_final.rst, port-register skew), which brought ``u_merge.merge_last_q`` from 47.0 to about 21 ps off the mean in the trial.

What was not done
-----------------

The step was measured on one run, at FF only; a second run with the new margins is the check of this table, and its figures are in the sign-off record of the release. The hold buffer count of that run is the figure that tells whether a 14 ps margin lets the merge strip breathe.
