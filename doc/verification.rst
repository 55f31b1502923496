Albion-HSU verification
=======================

The testbench drives only the ports of ``albion_hsu`` and checks every seed record, every ``seed_last``, the restart marker, the counters and the register port against the bit-exact Python model (``model/hsu_model.py``). It was written from the interface note and not from the RTL. The model generates each run's stimulus and expected results into ``tests/cases/`` (``model/make_cases.py``, deterministic), and the bench reads them with ``$readmemh``. The bench also computes the read schedule of the interface note from the link timing that it drives and holds every record to the 22-edge latency bound.

Runs
----

=============  ==============================================================================  ===========
Run            Content                                                                         Review
=============  ==============================================================================  ===========
``workload``   eight events back to back with zero gap and dense random content                R1
``core_reset`` core resets in mid-traffic, link word and register access at edge a + 2,        R7, R8, S1, S3
               47 resets timed around register reads and writes
``cfg_reset``  configuration resets in mid-traffic and during a held-back write,               S2
               access at edge a + 2
``skew``       link skew 0 to 3 with independent gaps, and 4                                   R4
``framing``    stray words, an early first marker, a long idle gap after an event              R2
``overrun``    drops in the skew tail, early first markers near completion, the marker that    S1
               holds a read start and the overrun that follows at the full rate
``drops``      dropped events before, between and after processed events                      S1
``tables``     width, normalization and threshold writes at every offset 0 to 40 around         R3
               read starts, each event checked against the old and the new tables
``dense``      dense maxima in rows 33 to 35, a full queue, odd losses in one edge, ties        R9, S5
``kernel``     w = 0 with N = 2048, w = 6, N = 4095, full-scale bins, odd and even widths      R11
=============  ==============================================================================  ===========

Results
-------

The figures below come from ``signoff run signoff/albion_hsu.toml --only design,bench,mutants,coverage`` at the commit that added the dense and kernel cases for the mutants.

=========================  =========================================
Figure                     Result
=========================  =========================================
Bench runs                 10 of 10 pass, 3.0 s of simulation
``event_cycles``           432 (specification 432, limit 675)
Worst seed latency         17 edges (``dense``), 12 to 13 elsewhere
Line coverage              98.8%
Branch coverage            97.5%
Mutants, all modules       29 of 30 caught (default draw)
Mutants, control logic     19 of 20 caught (default draw)
Second draw (``--seed 2``) 27 of 30 and 18 of 20
=========================  =========================================

Each kind of bench failure was seen once on a corrupted copy of a case (a seed energy, a removed marker, a counter value): ``tests/bench_fails.sh`` repeats it.

Six lanes
---------

The model takes the lane count as a parameter, and ``python3 model/make_cases.py --lanes 6`` writes the same ten runs for six lanes into ``tests/cases/lanes6/``. The eight-lane cases come out unchanged byte for byte. The bench takes LANES from ``hsu_pkg::LANES``, so the same source checks either build. It computes the read edge R_0 + g(k) for the latency check and the last beat R_0 + 575 for the ``seed_last`` bound, and it fails when ``event_cycles`` differs from E or CONFIG differs from LANES. ``make bench-lanes6`` builds the bench with ``-DHSU_LANES=6`` and requires BENCH PASS from every run.

The six-lane runs follow the eight-lane ones with E = 576 edges between events. They differ where six lanes change what can happen:

- ``overrun`` adds three events 432 edges apart (the third is an overrun), and a third event whose word 0 comes exactly at the free edge R_0 + 575 of the first buffer and one edge before it. The marker that holds a read start leads to an overrun only with the events after it 575 and then 576 edges apart.
- ``dense`` spaces the near ties five bins apart over six events, because three shares a factor with six, and checks six maxima in each step of the last row.
- ``cfg_reset`` delays events 3 to 5 by a few edges so that the held write finds a configuration edge 1.5 to 6.5 ns after the read start.
- To keep the set at 4.9 MB, the runs that test framing and resets send at most three different contents (four in ``workload``), and ``framing`` leaves out the stray-counter saturation, which does not depend on the lane count.

==========================  =========================================
Figure, six lanes           Result
==========================  =========================================
Bench runs                  10 of 10 pass
``event_cycles``            576 (goal max(432, 3456 / LANES) = 576)
Worst seed latency          18 edges (``dense``), 14 (``kernel``), 13 elsewhere
Post-offsets covered        41 of 41 in ``tables``, 54 hold checks
==========================  =========================================

Coverage, mutants and the corrupted-case checks of ``tests/bench_fails.sh`` run at eight lanes only.

Surviving mutants
-----------------

- Booth digit 111 in a lane (``booth_negative`` with ``middle && low`` stuck at 0). The digit is zero. The original adds 2^33 in the sign-extension row, and the mutant adds (2^25 - 1) 2^8 plus the constant row's one at bit 8, which is also 2^33. Nothing is truncated, because the product has 37 bits, so the mutant is equivalent.
- A line-buffer read clock-gate enable stuck at 1. The read register then loads a new value in edges without a read. At eight lanes the reads run without a gap from row 1 to the end of the row-35 stream, and a held value is only seen where the peak finder masks its flags, so no output changes. At 12 lanes, with idle edges in each row, this would no longer hold.
- Second draw: store SRAM 0 ``we_in`` stuck at 1 is equivalent under the SRAM model, which returns the old word on a write. The other three survivors of that draw (a queue slot in the last row, a first-beat compare in the peak finder, and the reset flag in the register block's take condition) have no test yet.

Own checks
----------

These cover what ``signoff`` does not measure. Each was seen to fail once on a bad input.

============================  ==============================================  ===========================================
Check                         Command                                         Bad input shown
============================  ==============================================  ===========================================
Scan shift through chains     ``scripts/scan_shift_sim``                      ``--break`` cuts chain 3
Four-state reset              ``scripts/reset_sim``                           ``--break core`` and ``--break cfg``
SLVT share, at most 28%       ``scripts/slvt_share.py``                       a limit of 5%, a file that is no database
Floorplan and scan targets    ``scripts/check_floorplan.py``                  ``tests/check_floorplan_fails.sh``
Seed latency                  the bench, on every record                      ``tests/bench_fails.sh``
============================  ==============================================  ===========================================

The CI run (``make test``) passed in a fresh clone in about 31 minutes, with the function checks beside the flow.

Not run yet: gate-level simulation of the final netlist, the scan shift simulation and the reset simulation on a routed netlist, and coverage or mutants at six lanes.
