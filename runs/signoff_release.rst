Sign-off record of release 1.0
==============================

This is the sign-off record of release 1.0. It follows runs/signoff_final.rst, whose run is the "before" of every table here.

The run
-------

``make signoff`` ran in a fresh clone of commit 0a0dac7 with an empty ``build/`` (a link to a cache folder), and the clone was later brought to commit 29d4b65, which changes only the ECO stage and the sign-off configuration (see below). The release commit changes no flow input and no sign-off input after 29d4b65.

.. code-block:: text

   git clone <repository> clean && cd clean && git checkout 0a0dac7
   ln -s <cache>/build build
   make signoff                      # stopped in the ECO stage, see below
   git checkout 29d4b65 && make signoff

==================  ===========  ==================================================================
Stage               Wall time    Result
==================  ===========  ==================================================================
Synthesis           5 min        50,314 cells, 21,728.6 um2 with macros, state encoding as written
Floorplan           2 min        2,544 sliced registers in six columns of 14.62 um
Placement           10 min       22,939 um2 of cells, 44% of the box
Clock tree          13 min       31 port registers moved to a nearer leaf; 6,193 hold buffers
Global route        13 min       no overflow, setup WNS +0.5 ps SS, hold +14.0 ps FF; 214 hold buffers
Detailed route      139 min      0 violations after six passes, 12 threads, 30.0 GB peak
ECO                 6 min        22 threshold-voltage swaps, routing kept (see below)
Final and GDS       11 min       the route stage's patches kept (see below)
Sign-off            35 min       12 threads, beside the views and the release run
==================  ===========  ==================================================================

The ECO stage was run four times on the route stage's result (runs/eco_stage.rst, "On the release database"). The run was stopped twice in the ECO stage and the stage changed (commits fd74682 and 40f3fe8). The third time it went through to sign-off, which read 32,234 routing rule violations and 11 shapes of the database missing from the GDS, with the note that no wire had a patch: the stage's extraction had dropped the router's patches from the database that it wrote. The stage now writes its swaps onto a fresh copy of the route stage's database (commit 29d4b65), and the fourth ``make signoff`` is the one recorded here. Each time the clone was brought to the new commit and every stage before the ECO stage was reported up to date by its content hash, so the routed database is the one that the first command built.

Routing
-------

Detailed routing ran until the router's own count reached zero, with a ceiling of 30 passes (``DETAILED_ROUTE_END_ITERATION``):

====  ==========  ===========
Pass  Violations  Before (1)
====  ==========  ===========
0     15,998      15,207
1     2,380       2,458
2     1,777       1,749
3     117         83 (stopped)
4     15
5     0
====  ==========  ===========

(1) runs/signoff_final.rst, whose router was stopped after its fourth pass.

The first pass is not smaller than before: the placement changes that the congestion record weighed (runs/route_congestion.rst) cost hold and wire and are not in the flow, so the lane array and the merge strip stay as crowded, and the count is still made by local pin access on M2 and M3. What changed is that the router now runs to its end. The clock tree added 6,193 hold buffers (6,552 in the run before), 359 fewer, and global routing 214 more.

The ECO stage
-------------

The route stage left a clean database, so the ECO stage kept its routing. OpenROAD's extraction read hold -3.1 ps at FF on nine endpoints, eight link input registers and the first register of scan chain 5, and 22 threshold-voltage swaps of buffers on those paths took the worst to -3.0 ps. The remaining misses need a buffer each, which reopens nets, and the incremental router pass that this needs has not converged (runs/eco_stage.rst); the stage leaves them to sign-off.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN albion_hsu (not signed off): 26 passed; open: electrical; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in the clone, because the lock folder lies outside it; ``record`` wrote 16 figures to ``runs/signoff.csv``.

===============  ========  ==================================================================
Check            Status    Figure
===============  ========  ==================================================================
design, bench    pass      16 of 16 bench items, 12 runs
coverage         pass      99.2% of lines, 98.4% of branches
mutants          pass      29 of 30, control 20 of 20
gatesim, equiv   pass      final netlist
rtl              pass      final netlist, state encoding as written
crossings        pass      10 of 10, the reset inputs listed in shift mode too
structure        pass      16 listed constant outputs and 16 listed unread inputs
placement, size  pass      46,884 logic cells of 96,000 planned; taps within 12.42 um
grid             pass      every supply pin connected
power            pass      84.39 mW at TT on the workload run (estimate)
ir               pass      1.49% on VDD, 1.83% on VSS (estimate)
routing          pass      0 violations, 0 shorts, 0 opens of 61,755 nets, nothing above M7
drc              pass      0 judged markers on 114 of 570 windows
lvs              pass      connectivity of the GDS equals the netlist's
sdc and more     pass      sdc, constrained, exceptions: reasons given, crossings timed or bounded
slack            pass      setup and hold met in both modes at SS, TT and FF
clocks           pass      every port register within its window at every corner
electrical       open      slew over 0.32 ns: 40 pins at SS, 22 at FF
===============  ========  ==================================================================

Timing at sign-off, worst slack in ps, with extracted parasitics and 5% derates. Paths into and out of the SRAMs rest on their typical-only views and are estimates.

=====  ======  ======  ======  ======  ======  ======
Mode   Setup                   Hold
-----  ----------------------  ----------------------
\      SS      TT      FF      SS      TT      FF
=====  ======  ======  ======  ======  ======  ======
func   +1.8    +244.3  +338.3  +25.1   +15.1   +6.2
shift  +623.5  +708.9  +753.9  +25.1   +15.1   +6.2
=====  ======  ======  ======  ======  ======  ======

TNS is 0 in both modes. The worst setup path runs from ``u_rz.rz_data[0]`` to ``u_peak.peak_energy[58]``, and the worst hold path at FF from ``u_rz.rz_data[65]`` into the write data of the first ``u_peak`` line buffer, which rests on the SRAM's typical view. The nine endpoints that OpenROAD's extraction read 3.1 ps short at FF in the ECO stage meet hold at sign-off. Port registers lie 34.0 ps (SS), 29.7 ps (TT) and 27.4 ps (FF) from the mean clock arrival at most, against 44.45 ps.

Supply drop and power
---------------------

The static drop is 1.49% on VDD (10.4 mV) and 1.83% on VSS (12.8 mV), both at the east edge of the lane array beside the ``u_peak`` line buffers, against 2.5% (picture runs/ir_drop_release.png, drawn by ``flow/drop_map.py`` from the check's voltage files). The corner beside the notch, 4.61% before, is no longer the worst place. Power is 84.39 mW at TT on the bench's workload run. Both are estimates: the SRAMs draw the limits' fixed power.

The slew miss
-------------

Two nets make the 40 pins at SS. The net of ``u_store.store_data[83]`` (an SDFHx1 driving six loads and the scan input of ``u_store.read_data_q[109]`` across the store arm) slews 0.360 ns at its far pins, and one placement buffer (``place9020``, BUFx6f) drives 22 A1 pins at 0.331 ns at SS and 0.328 ns at FF. Global routing repaired slew and capacitance 10% inside their limits on estimated wires and found four nets to mend; the routed wires of these two nets are longer than the estimate. Three attempts, with their best figures:

1. Repair 10% inside the limits at global route (in the flow): 3 pins over at FF in the run before, 40 at SS and 22 at FF here, on other nets.
2. Repair in the ECO stage with buffers at a 2% margin: two buffers and one resize, which reopen nets; the incremental router pass that follows has not converged, and the trial was stopped (runs/eco_stage.rst, trials 1 and 2).
3. A faster threshold voltage for the drivers, which keeps every wire: on the final database in OpenROAD, ``place9020`` from LVT to SLVT took the count from 40 to 29 pins; the flop's own net was not reached by that trial. This is not in the stage.

The cause that stays is the ECO stage's missing rewiring route: a buffer on each net would mend both.

What sign-off checks in part
----------------------------

- ``drc`` runs the kit's deck on a sample of windows that it chooses by its own rule, not on the whole layout: 114 of the die's 570 windows in this run; 60,802 markers lie in 16 rules that stock blocks break too, which the check does not judge.
- ``lvs`` traces the GDS's metal and vias to the cells' pins and compares the connectivity with the netlist. The kit has no LVS deck, so no device is extracted, and the ten SRAMs are black boxes taken as their LEF pins.
- ``ir`` is a static analysis with ideal supplies at the 27 M9 pin shapes of each rail; the SRAMs draw the limits' fixed power.
- ``power``, every timing path into or out of an SRAM, and the SRAM clock leads rest on the SRAMs' typical-only abstract views and are estimates.
- ``crossings`` and ``rtl`` compare with ``scan_en`` at 0 and do not search along the scan chains; the scan shift simulation of the own checks covers the chains.

The own checks
--------------

The own checks ran after sign-off in the same command, on the final netlist and database, and all pass:

.. code-block:: text

   chain 0: 1323 flops, 64 bits checked, 0 wrong
   chain 1: 1322 flops, 64 bits checked, 0 wrong
   chain 6: 1322 flops, 64 bits checked, 0 wrong
   chain 7: 61 flops, 64 bits checked, 0 wrong
   SCAN SHIFT PASS
   FIGURE unknown_control_bits 0
   FIGURE unknown_tied_bits 0
   FIGURE unknown_data_bits 18
   RESET SIM PASS
   SLVT share 7.7% against at most 28%
   utilization at start: 52.8% of the L, 44.4% of the box
   utilization placed:   55.0% of the L, 46.2% of the box
   sliced registers: 2544
   CHECK_FLOORPLAN PASS

The 18 unknown data bits at the end of the reset simulation are ``reg_rdata[15:0]`` (the read-data register has no reset and no read was made) and ``seed_data[7]`` and ``seed_data[36]``, four-state pessimism from the unreset column registers, as classed in runs/reset_unknowns.rst; ``seed_data[7]`` is new in this netlist, and both are also unknown at the restart marker, where the interface expects 0 (listed there as a weakness). ``reg_rdata[31:16]`` reads 0. ``make signoff`` ended with an error because the sign-off verdict is OPEN, not PASS.

Closure, class by class
-----------------------

The figures before are those of runs/signoff_final.rst (commit 2d3181b); the figures after are this run's.

.. list-table::
   :header-rows: 1
   :widths: 4 18 34 34 10

   * - Class
     - Item
     - Before
     - After
     - State
   * - 1
     - static IR drop
     - 4.61% VDD, 2.68% VSS beside the notch
     - 1.49% VDD, 1.83% VSS at the lane array's east edge (estimate); grid of runs/ir_grid.rst
     - closed
   * - 2
     - routing, shorts, LVS
     - router stopped at 83 after four passes; sign-off 72 violations and 7 shorts; LVS 6 shorts
     - router 0 after six passes; sign-off 0 violations, 0 shorts and 0 opens; LVS clean
     - closed
   * - 3
     - scan enable timing
     - held by case analysis in both modes, false-pathed in the flow
     - timed in shift mode at 10 ns, setup timed across the clocks, hold within each domain (runs/scan_enable_timing.rst)
     - closed
   * - 4
     - hold at FF
     - -1.1 ps on 3 endpoints; 6,552 hold buffers in the tree stage
     - met at every corner in both modes; 6,193 in the tree stage and 214 at global route (runs/hold_margin.rst)
     - closed
   * - 5
     - port-register skew
     - ``u_merge.merge_last_q`` 47.0 ps after the mean at SS
     - every port register within 44.45 ps at every corner; 31 moved in the tree stage, none later
     - closed
   * - 6
     - slew
     - 0.3206 ns at FF on 3 pins
     - 0.360 ns at SS on 40 pins, 0.328 ns at FF on 22
     - open
   * - 7
     - rtl check on the final netlist
     - 787 of 9,515 registers differ
     - pass, state encoding kept as written
     - closed
   * - 8
     - ECO stage
     - 831,999 router violations in its trial
     - routing kept, 22 swaps, patches kept; rewiring repairs need a router pass that has not converged (runs/eco_stage.rst)
     - open in part
   * - 9
     - pending row for the cell ceiling
     - listed as a miss
     - removed; the planned size is in the specification
     - closed
   * - 10
     - four-state reset simulation
     - two output groups unknown, not explained
     - every unknown output bit listed and classed (runs/reset_unknowns.rst); the release run: 0 control and 0 tied bits unknown, 18 data bits
     - closed

The release run
---------------

``signoff run signoff/albion_hsu.toml --release`` ran once on the same database, from the same clone at commit 29d4b65, beside the sign-off run (6 threads, its own output folder). The release bars allow nothing open, so the pending slew row fails it:

.. code-block:: text

   SIGNOFF FAIL albion_hsu (not signed off): 27 passed; failed: electrical; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults

Every other check passed as in the sign-off run, and ``record`` compared the 18 figures of ``runs/signoff.csv`` and passed. Release 1.0 is therefore not signed off.
