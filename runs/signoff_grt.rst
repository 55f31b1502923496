Whole sign-off run on the global-routed database
================================================

Detailed routing of the six-lane database with the sum register (``kernel_sum_stage.rst``) started at global routing with no overflow and a setup WNS of +1.1 ps at the slow corner. It did not finish. Its first iteration took about 60 minutes at eight threads and ended with 11,763 violations, and the second was at 60% with 9,658 violations after 42 more minutes, at a peak of 27.8 GB, when it was stopped to free the machine:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 11763 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 60% with 9658 violations.
       elapsed time = 00:41:51, memory = 27767.46 (MB).

An earlier trial of the eight-lane placement behaved alike (13,967 violations after the first iteration). Pin access found no fault at the SRAM edges in either run, so the pins-on-tracks fix of ``macro_pin_tracks.rst`` holds. Why routing is this slow has not been found. The placed layout below suggests a cause that has not been checked yet: almost all standard cells sit in the merge strip and between the two line-buffer stacks, around the six fixed lane columns, while the strip south of the stacks and the store arm stay nearly empty. Standard cells cover 50.9% of the free area of the lane array (x = 51 to 139 um, above y = 32 um) and 48.8% of the merge strip, against 10.8% of the strip south of the stacks and 5.1% of the store arm, on the global-routed database. The violation map of an early iteration (``-drc_report_iter_step``) is the next thing to read, then a placement that spreads the array's logic (a lower target density there, or cell padding in the columns), judged at global routing.

.. image:: six_lane_place.png

The picture shows the placed six-lane database: macros in blue, the sliced registers of the six lane columns in red, standard cells in grey, the notch's blockage hatched and the M7 straps in outline.

So that every check that does not need wires is judged, the whole sign-off ran with the global-routed database in place of the final one (``signoff run signoff/albion_hsu.toml -D work=...``, 6 threads, about 10 minutes). The final netlist is then the one written from that database.

===========================  ===========  =================================================================
Check                        Result       What it showed
===========================  ===========  =================================================================
lock, design, size, goals    pass
bench, coverage, mutants     pass         576 edges an event, 98.9% lines, 97.2% branches
gatesim                      pass         the bench on the synthesized and the written netlist
equiv                        pass         written netlist against the synthesized one
placement, macros, antenna   pass         (the kit has no antenna rules)
structure                    fail         reg_rdata[31:16] constant and reg_wdata[31:16] unread
crossings                    fail         an entry for the shift mode matched no crossing
rtl                          fail         840 of 9,187 registers' next states differ from the RTL
grid                         fail         502 supply pins of cells added at global routing on no net
routing                      fail         no detailed wires
timing, power, ir            error        no routed net to extract
drc, lvs                     error        no GDS
record                       error        runs/signoff.csv has no row
===========================  ===========  =================================================================

The fixes that followed:

- ``reg_rdata[31:16]`` and ``reg_wdata[31:16]`` are listed under ``[[allow]]``, because no register of the map is wider than 16 bits and unused bits read 0.
- The ``[[crossing]]`` entry for the reset inputs in the shift mode is gone. In that mode every flop takes its scan input, so no crossing exists for it to describe.
- Rerun with ``--only structure,crossings`` on the same database, both checks pass.
- The grid fault comes from buffers that repair added at global routing without a ``global_connect`` afterwards. The ECO stage ends with one, but it runs on the detailed-routed database, which does not exist yet.

The ``rtl`` fault is open. The bench passes on both netlists and ``equiv`` proves the written netlist equal to the synthesized one, so the difference lies between the RTL and the synthesized netlist in states that the bench does not reach. The registers named first are ``u_lanes.row_width_q[0]`` and ``u_merge.merge_carry_q[0]``. The check's own list (``rtl/points.txt``) starts with registers that it could not match by name in the netlist, such as bits of ``mask_q``, ``level4`` and ``stage1_q`` in several lanes, which synthesis appears to have merged where lanes compute the same value. The synthesized netlist keeps 10 to 12 of the 13 ``mask_q`` bits of each lane. The bit of the centre tap is always 1, and some edge bits are fixed for a given lane, so synthesis removes those registers as constants, while the RTL's copies start from any value in a random-cycle comparison. Whether this explains every differing next state, and whether the RTL should drop registers that only ever hold a constant, is the next step; no real difference has been shown. The cause was found later in the register names that synthesis gives packed register arrays, not in the constant bits (runs/register_names.rst).

Passes that now have no miss left their rows in ``signoff/pending``: gatesim, equiv, placement, macros, antenna, structure and crossings.

Own checks
----------

The project's own checks ran on the same run's databases, with the netlist written by OpenROAD from the tree's database (``4_cts.odb``) where a final netlist is called for:

==========================  ====================================================================================  ======
Check                       Figure                                                                                Result
==========================  ====================================================================================  ======
``scripts/scan_shift_sim``  seven chains of 1,323 or 1,324 flops and one of 63, 64 bits through each, none wrong  pass
``scripts/reset_sim``       no control output unknown after either reset                                          pass
``scripts/slvt_share.py``   7.2% of 60,096 cells on the global-routed database                                    pass
``check_floorplan.py``      52.9% of the L at the start, 53.1% placed, 2,544 sliced registers on their sites      pass
==========================  ====================================================================================  ======
