Whole sign-off on the routed database
=====================================

The six-lane design went from a clean checkout to GDS with ``make signoff`` and was judged by the whole ``signoff run`` in both modes. It is not signed off: the verdict is FAIL, and every miss now stands in ``signoff/pending`` with its figure.

The run
-------

``make signoff`` ran in a fresh clone of commit 2d3181b with an empty ``build/``. The ECO stage stopped with ORD-2018, so the final stage was changed to take the route stage's filled database (commit d39b874), the clone was brought to that commit, and ``make signoff`` went on from the final stage. Every earlier stage was reported up to date, so the database is the one that the first command built.

==================  ===========  ========================================================
Stage               Wall time    Result
==================  ===========  ========================================================
Synthesis           4 min        50,485 cells, 9,326 flops, 21,748 um2 with macros
Floorplan           1 min        2,544 sliced registers in six columns of 14.62 um
Placement           9 min
Clock tree          11 min       skew 115.4 ps SS, 87.5 ps FF; SRAM leads 52.0 ps or more at FF
Global route        12 min       no overflow, setup WNS +0.9 ps SS, hold +15.0 ps FF, 59,864 cells
Detailed route      123 min      83 violations after four passes, 12 threads, 29.9 GB peak
ECO                 stopped      ORD-2018, see below
Final and GDS       14 min
Sign-off            25 min       12 threads
==================  ===========  ========================================================

Detailed routing
----------------

The router stops after its fourth pass (``DETAILED_ROUTE_END_ITERATION``), so that the run reaches sign-off in a day. The passes over the whole block are the slow ones, and the count fell fast once the router worked only on its markers:

====  =========  ===========
Pass  Minutes    Violations
====  =========  ===========
0     31.3       15,207
1     39.8       2,458
2     28.2       1,749
3     15.3       83
====  =========  ===========

All 83 lie in the lane array, most of them on M2 next to the line buffers' pin edges at y = 130 to 140 um. Sign-off's routing check reads 72 of them and 7 shorts. A few more passes on the markers alone would likely clear them.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL albion_hsu (not signed off): 12 passed; failed: rtl, grid, power, drc, corners,
   parasitics, sdc, constrained, exceptions, record; open: routing, ir, lvs, slack, clocks,
   electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Eight of the ten failures are rows of ``signoff/pending`` under which nothing failed any more (grid, power, drc, corners, parasitics, sdc, constrained, exceptions), and those rows are removed. ``record`` failed for the same reason and the run wrote ``runs/signoff.csv``. The lock check is not applicable in the clone, because the lock folder lies outside it.

===============  ========  ==================================================================
Check            Status    Figure
===============  ========  ==================================================================
bench            pass      16 of 16 items, 12 runs
coverage         pass      99.2% of lines, 98.4% of branches
mutants          pass      29 of 30, control 20 of 20
gatesim, equiv   pass      final netlist
crossings        pass      7 of 7
placement, size  pass      47,033 logic cells of 96,000 planned, 60,284 placed
grid             pass      every supply pin connected
power            pass      84.3 mW at TT on the workload run (estimate, 58.6 mW of it SRAMs)
drc              pass      0 violations on 114 of 570 windows
rtl              fail      787 of 9,515 registers differ, see below
slack            open      hold -1.1 ps at FF in both modes, 3 of 20,494 endpoints
clocks           open      port skew 47.0 ps at SS against 44.45 ps, one register
electrical       open      slew 0.3206 ns against 0.32 ns at FF, 3 pins
ir               open      4.61% on VDD, 2.68% on VSS, against 2.5%
lvs              open      6 shorts
routing          open      72 rule violations, 7 shorts
===============  ========  ==================================================================

Timing at sign-off, worst slack in ps, with extracted parasitics and 5% derates. Paths into and out of the SRAMs rest on their typical-only views and are estimates.

=====  ======  ======  ======  ======  ======  ======
Mode   Setup                   Hold
-----  ----------------------  ----------------------
\      SS      TT      FF      SS      TT      FF
=====  ======  ======  ======  ======  ======  ======
func   +14.0   +251.6  +349.9  +9.0    +3.6    -1.1
shift  +633.4  +716.4  +762.9  +9.0    +3.6    -1.1
=====  ======  ======  ======  ======  ======  ======

TNS is 0 for setup in both modes. The three hold misses at FF add up to 1.2 ps and all start at ``scan_in[5]``. The worst setup path runs from the ``u_peak`` line buffer's read register to ``u_peak.peak_energy``.

The rtl check
-------------

The same check proved all 9,513 registers on the synthesized database (runs/register_names.rst), and ``equiv`` proves the final netlist equal to that database. On the final netlist it matches every register but the state register ``u_regs.target_q``, which synthesis recoded: the RTL's ``target_q[1]`` has no partner and the netlist's ``target_q[4]`` to ``[8]`` have none either. The 787 registers that differ start at ``u_regs.core_read_data_q``, which the state register selects. Why the recoded register is matched on one netlist and not on the other is not known yet.

Supply drop
-----------

The worst drop is at ``u_seed_out.seed_data[54]`` at (173.475, 180.09), in the corner of the core beside the notch. Sign-off feeds each rail at its 14 pin shapes on M9. Why the drop peaks there has not been measured. The straps stop at the notch's obstructions, and the M5 and M6 straps stand 10.8 um apart since this run, so both are suspects. The flow's own analysis shows a band of higher drop across the middle of the lane array as well (23.8% at its worst, from its own source model).

The ECO stage
-------------

``flow/eco.tcl`` stopped with ``[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm`` and an abort, after its first extraction (setup +14.0 ps, hold -0.1 ps at FF). The same script on a copy of the database ran through the measuring, the moves (two port registers, ``u_merge.merge_last_q`` from 47.0 to about 21.4 ps off the mean), and the repair (two hold buffers, 1,331 nets to route again) on 2 threads, and stopped with ORD-2018 before the moves on 12 threads. The measuring part now runs on one thread, and a second trial of the whole stage on 12 threads then passed the moves and the repair. Its router pass, however, counted 831,999 violations at half way, where the route stage had left 83:

.. code-block:: text

   eco: 2 port registers moved to another clock net
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: 1331 nets to route again
       Completing 30% with 831999 violations.

So the router does not take the kept wires as they are, and the stage needs rework before it joins the chain to ``make signoff``. The detailed placement after the repair moved cells by 252.9 um in all, which is why 1,331 nets were reopened for two buffers and two moved clock pins.

Own checks
----------

The own checks ran after sign-off in the same command, on the final netlist and database, and all pass:

.. code-block:: text

   chain 0: 1324 flops, 64 bits checked, 0 wrong
   chain 7: 63 flops, 64 bits checked, 0 wrong
   SCAN SHIFT PASS
   RESET SIM PASS
   SLVT share 7.3% against at most 28%
   utilization at start: 52.8% of the L, 44.4% of the box
   utilization placed:   55.1% of the L, 46.3% of the box
   CHECK_FLOORPLAN PASS

``make signoff`` then ended with an error, because the sign-off verdict was FAIL.

Next
----

- Run the ECO stage through on this database, with a few more router passes on the markers, and put it back in the chain: it repairs the hold and slew misses and moves ``u_merge.merge_last_q``.
- Strengthen the grid at the notch's corner, and read the drop map of the lane array.
- Find why the rtl check loses the recoded ``target_q`` on the final netlist.
