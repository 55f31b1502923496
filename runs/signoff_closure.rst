Sign-off record of the closure run
==================================

This is the sign-off record of the run that closes the last sign-off miss of release 1.0, the slew limit (runs/slew_repair.rst). runs/signoff_release.rst is the "before" of its tables.

The run
-------

The layout picture of the final database is runs/closure_layout.png (the flow's routing view), and its static drop map runs/ir_drop_closure.png; the placement of cells and sliced registers is that of the release run (runs/final_cells.png), since the stages up to the clock tree are the same.


``make signoff`` ran in a fresh clone with ``build/`` a link to a cache folder. The clone's build took the results of the stages up to the clock tree from the build of the release run, whose inputs for those stages are equal by content to this commit's; they were adopted by content (``STAGE_ADOPT=1``, after the later results were removed), and every later stage was run here. The clone was made at commit 4148875, which changes only the global route's slew margin, routed there, and was then brought to commit 9630922 (the ECO stage in two sessions) and to commit b863d9a (the pending row removed), each time with every earlier stage up to date by its content hash:

.. code-block:: text

   git clone <repository> clean && cd clean && git checkout 4148875
   ln -s <cache>/build build          # stages up to the clock tree adopted from the release build
   make route
   git checkout 9630922 && make signoff   # SIGNOFF FAIL on the stale pending row alone, see below
   git checkout b863d9a && make signoff

==================  ===========  ==================================================================
Stage               Wall time    Result
==================  ===========  ==================================================================
Synthesis to tree   (adopted)    the release run's: 50,304 synthesized cells, 31 port registers moved in the tree stage, 6,193 hold buffers
Global route        14 min       no overflow, setup +0.5 ps SS, hold +14.0 ps FF; 17 slew misses mended with 28 buffers; 214 hold buffers
Detailed route      133 min      0 violations after seven passes, 12 threads, 30.8 GB peak
ECO                 7 min        30 threshold-voltage swaps made in place, every wire kept
Final and GDS       8 min        59,820 placed cells
Sign-off            25 min       12 threads
==================  ===========  ==================================================================

Routing
-------

====  ==========  ============
Pass  Violations  Release run
====  ==========  ============
0     16,298      15,998
1     2,527       2,380
2     1,829       1,777
3     76          117
4     3           15
5     3           0
6     0
====  ==========  ============

The first pass holds 300 more violations than the release run's; the placement that it routes differs from the release run's only by the 21 more buffers of the slew repair.

The ECO stage
-------------

Its first session read the extracted wires and made the swaps; the second made them in place on the route stage's database:

.. code-block:: text

   eco: route stage left 0 router violations
   eco: before slow: setup WNS 1.5 ps, TNS 0.0 ps, hold WNS 14.1 ps, TNS 0.0 ps
   eco: before fast: setup WNS 353.6 ps, TNS 0.0 ps, hold WNS -3.6 ps, TNS -18.5 ps
   eco: before: 0 slew and 0 capacitance misses
   eco: 29 cells swapped to a slower threshold voltage for hold
   eco: 1 cells swapped to a faster threshold voltage for setup (margin 5 ps)
   eco: 0 drivers swapped to a faster threshold voltage for slew
   eco: 30 swaps made in place, every wire kept
   eco: after slow: setup WNS 6.7 ps, TNS 0.0 ps, hold WNS 14.1 ps, TNS 0.0 ps
   eco: after fast: setup WNS 353.6 ps, TNS 0.0 ps, hold WNS -3.6 ps, TNS -3.8 ps

The 29 hold swaps are link input buffers and one placement buffer, LVT to RVT; the setup swap is one MAJx2, RVT to LVT, on the worst path at SS. OpenROAD reads the link input paths 3.6 ps short of hold at FF; sign-off reads hold met by 7.5 ps there (below), as it did in the release run.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS albion_hsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults, record

The run at commit 9630922 before it gave the same figures and ``SIGNOFF FAIL albion_hsu (not signed off): 26 passed; failed: electrical``, with the one line ``nothing fails under the pending row albion_hsu:electrical: remove the row``; commit b863d9a removed the row and changed nothing else that sign-off or the flow reads. The lock check is not applicable in the clone, because the lock folder lies outside it; ``record`` wrote 16 figures to ``runs/signoff.csv``.

=================  ========  ==================================================================
Check              Status    Figure
=================  ========  ==================================================================
design, bench      pass      16 of 16 bench items
coverage           pass      99.2% of lines, 98.4% of branches
mutants            pass      29 of 30, control 20 of 20
gatesim, equiv     pass      final netlist
rtl                pass      final netlist, state encoding as written
crossings          pass      10 of 10
structure          pass      7 of 7
placement, size    pass      46,884 logic cells of 96,000 planned, 59,820 placed cells
grid               pass      every supply pin connected
power              pass      84.39 mW at TT on the workload run (estimate)
ir                 pass      1.49% on VDD (10.4 mV), 1.83% on VSS (12.8 mV) (estimate)
routing            pass      0 violations; 577,761 um of wire on M2 to M7, nothing above M7
drc                pass      0 judged markers on 114 of 570 windows
lvs                pass      connectivity of the GDS equals the netlist's
sdc and more       pass      sdc, constrained, exceptions
slack              pass      setup and hold met in both modes at SS, TT and FF
clocks             pass      port registers 34.3 ps (SS), 29.9 ps (TT), 27.5 ps (FF) from the mean arrival at most, against 44.45 ps
electrical         pass      slew 0.293 ns at worst (SS) against 0.32 ns; capacitance and fanout met
=================  ========  ==================================================================

Timing at sign-off, worst slack in ps, with extracted parasitics and 5% derates. Paths into and out of the SRAMs rest on their typical-only views and are estimates.

=====  ======  ======  ======  ======  ======  ======
Mode   Setup                   Hold
-----  ----------------------  ----------------------
\      SS      TT      FF      SS      TT      FF
=====  ======  ======  ======  ======  ======  ======
func   +6.7    +259.4  +353.6  +24.2   +14.6   +7.5
shift  +645.3  +720.5  +762.1  +24.2   +14.6   +7.5
=====  ======  ======  ======  ======  ======  ======

Against the release run, setup at SS gained 4.9 ps from the ECO's setup swap, and hold at FF 1.3 ps. The worst port register is ``u_merge.port_data_q[0][51]``, as in the release run (34.0, 29.7 and 27.4 ps there). The worst slew is 0.293 ns at SS, 0.279 ns at TT and 0.285 ns at FF, all on ``net9019``; the largest load is 18.50 fF at FF against 23.04 fF.

The own checks
--------------

They ran after sign-off in the same command, on the final netlist and database, and all pass:

.. code-block:: text

   chain 0: 1323 flops, 64 bits checked, 0 wrong
   chain 1: 1322 flops, 64 bits checked, 0 wrong
   chain 2: 1323 flops, 64 bits checked, 0 wrong
   chain 3: 1322 flops, 64 bits checked, 0 wrong
   chain 4: 1323 flops, 64 bits checked, 0 wrong
   chain 5: 1322 flops, 64 bits checked, 0 wrong
   chain 6: 1322 flops, 64 bits checked, 0 wrong
   chain 7: 61 flops, 64 bits checked, 0 wrong
   FIGURE unknown_data_bits 18
   RESET SIM PASS
   SLVT share 7.7% against at most 28%
   utilization at start: 52.8% of the L, 44.4% of the box
   utilization placed:   55.0% of the L, 46.2% of the box
   sliced registers: 2544
   CHECK_FLOORPLAN PASS

The 18 unknown data bits of the reset simulation are those of the release run: ``reg_rdata[15:0]``, ``seed_data[7]`` and ``seed_data[36]`` (runs/reset_unknowns.rst). ``make signoff`` ended with status 0.

The release run
---------------

``signoff run signoff/albion_hsu.toml --release`` ran once on the same database, from the same clone at commit b863d9a (12 threads, its own output folder):

.. code-block:: text

   SIGNOFF PASS albion_hsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` compared the 18 figures of ``runs/signoff.csv`` with the run and passed. Release 1.1 rests on this run and the sign-off run above; its commit changes no flow or sign-off input after b863d9a.

What this run does not show
---------------------------

- ``net9019`` meets the slew limit by 8% on this run's routing, without a repair step that holds it there (runs/slew_repair.rst).
- The ECO stage's rewiring repairs stay off: the incremental router pass that they need has still not converged (runs/eco_stage.rst, trial 5).
- The router's first pass is still 16,298 violations and the route stage 2.5 hours.
- Sign-off's ``drc`` ran on a sample of windows, ``lvs`` traces connectivity without devices, and ``power``, ``ir`` and every SRAM path rest on the SRAMs' abstract views, as in runs/signoff_release.rst ("What sign-off checks in part").
