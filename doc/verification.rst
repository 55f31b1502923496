Albion-HSU verification
=======================

The testbench drives only the ports of ``albion_hsu`` and checks every seed record, every ``seed_last``, the restart marker, the counters and the register port against the bit-exact Python model (``model/hsu_model.py``). It was written from the interface note and not from the RTL. The model generates each run's stimulus and expected results (``model/make_cases.py``, deterministic), and the bench reads them with ``$readmemh``. The design is built with six lanes. The cases for the lane count of ``rtl/hsu_pkg.sv`` go to ``tests/cases/`` and those for the other count to ``tests/cases/lanesN/``, and ``make cases`` writes both sets. The bench also computes the read schedule of the interface note from the link timing that it drives and holds every record to the 22-edge latency bound.

Runs
----

==============  ============================================================================  ==============
Run             Content                                                                       Review
==============  ============================================================================  ==============
``workload``    eight events back to back with zero gap and dense random content              R1
``core_reset``  core resets in mid-traffic, link word and register access at edge a + 2,      R7, R8, S1, S3
                47 resets timed around register reads and writes, 21 resets of one to
                three edges near the acknowledge of a write
``cfg_reset``   configuration resets in mid-traffic and during a held-back write,             S2
                access at edge a + 2, 19 resets in the cycle after a request is first
                sampled, 29 resets of one to 1.4 periods just before ``reg_ack``
``skew``        link skew 0 to 3 with independent gaps, and 4, also reached by a leading      R4
                link's fifth word while every link holds a word
``framing``     stray words, an early first marker, a long idle gap after an event            R2
``overrun``     drops in the skew tail, early first markers near completion, the marker that  S1
                holds a read start and the overrun that follows at the full rate
``drops``       dropped events before, between and after processed events                     S1
``tables``      width, normalization and threshold writes at every offset 0 to 40 around      R3
                read starts, each event checked against the old and the new tables
``dense``       dense maxima in rows 33 to 35, a full queue, odd losses in one edge, ties,    R9, S5
                every queue slot taken by each of rows 33 to 35, seven core resets of one
                to two periods while a full queue sends two records an edge
``kernel``      w = 0 with N = 2048, w = 6, N = 4095, full-scale bins, odd and even widths    R11
``train``       152 events at the full rate with a stray first word on link 0 in each gap,    L5
                so that every read start after the first carries one marker
``pending``     255 and then 299 events dropped during one read each                          L6
==============  ============================================================================  ==============

In ``train`` each stray first word opens a one-word event that the next event's first words drop, so read start n is held n edges. At six lanes the model makes event 148, the 149th, the first overrun, because the read start two events before it has then been held 146 edges against 145 edges of slack. Events 149 to 151 are read again. The bench derives every read start from the link timing and the marker count, as in the other runs, so it checks each hold as well as the overrun's marker in its place.

In ``pending`` first words on link 0 in 256 and then in 300 edges in a row drop 255 and then 299 one-word events while an event is read. The last first word of each burst opens the next event on every link. Both bursts must leave exactly 255 markers ahead of that event's seeds, and DROPPED must read 554, so 44 drops of the second burst show only in the counter.

The 21 short resets in ``core_reset`` begin from about 29 ns before the write's ``reg_ack`` to 7 ns after it. Where a reset begins less than 21 ns before ``reg_ack`` rises, the access counts as done before the reset, and the written value must be lost to the defaults even though the request is still up when the reset ends.

``train`` and ``pending`` give their link words as run lines (a first word and a count of consecutive words), which keeps the link program of ``train`` at 25 kB. The bench now has the twelve runs that sign-off allows, so a further case must join an existing run.

Four reset checks therefore join ``cfg_reset`` and ``dense``. The first three fail on release 1.2's RTL at both lane counts, and the fourth on release 1.3's.

- Turned bus. A configuration reset falls 0.3 to 9.7 ns after edge e0, the first edge that samples a request, and lasts one to three periods. The controller lowers ``reg_req`` as the reset begins and drives another address and data (a table entry in 13 trials, EVENTS or STRAY in 3, and in 3 more the request is a read that turns into a write). The abandoned address must read back its old value or the written one, the other address must keep its value, and ``reg_ack`` must be low at every edge up to a + 2.
- Short configuration reset. Write A is first sampled at e0, and a reset falls 0.5 to 9.3 ns after e0 + 4 and lasts 10.2 to 14 ns, so edge a is e0 + 6, where A's acknowledge was due. The controller raises write B just after a. ``reg_ack`` must be low at every edge up to a + 8, B's acknowledge must not come before a + 8, and B must read back.
- Write B raised during the reset. Write A is first sampled at e0, and a reset falls 0.4 to 9.7 ns after e0 + 4, as ``reg_req`` falls, and lasts 20.0, 24.5, 30.5, 41.5, 58.5 or 80.0 ns (two to eight periods). The controller raises write B 0.3 to 3 ns after e0 + 5, with ``cfg_rst_n`` still low, and samples ``reg_ack`` at every edge. ``reg_ack`` must be low at every edge up to eight edges after the first edge that follows the reset's end, B's acknowledge must not come before that edge, B's write must return B's data and read back, and A's address must read its old value or A's. There are 26 trials, two for each of 13 fall times across the cycle before e0 + 5. Release 1.3's RTL fails all 26 at both lane counts, each with an acknowledge just after e0 + 6 taken as B's and B never carried out (104 errors in a run with ``+verbose``).
- Short core reset. Row 35 holds a maximum in every other bin, and a core reset of 1.0, 1.1, 1.2, 1.3, 1.4, 1.45 or 2 periods is first sampled at an edge where the port sends two records in that edge and the next. The restart marker at a + 2 must carry ``seed_data`` = 0. The bench fails if the port does not send two records in those two edges, so the reset cannot drift out of the drain.

The port takes a request only if ``reg_req`` is still high at edge e0 + 1. The held write and the two held clears of ``cfg_reset`` therefore keep the request up past that edge, so that the core holds each of them when the configuration reset cancels it.

Results
-------

The figures at six lanes come from ``make function`` at commit 5025bcd, which runs ``signoff run signoff/albion_hsu.toml --only lock,design,bench,coverage,mutants``. The second draw comes from the same command with ``--seed 2`` on release 1.1's sources and has not been repeated since.

==========================  ===================================================
Figure, six lanes           Result
==========================  ===================================================
Bench runs                  12 of 12 pass
``event_cycles``            576 (goal max(432, 3456 / LANES) = 576, limit 675)
Worst seed latency          19 edges (``dense``), 15 (``kernel``), 14 or less elsewhere
Post-offsets covered        41 of 41 in ``tables``, 54 hold checks
Line coverage               99.2% (740 of 746)
Branch coverage             98.8% (256 of 259)
Mutants, all modules        29 of 30 caught (default draw)
Mutants, control logic      20 of 20 caught (default draw)
Second draw (``--seed 2``)  28 of 30 and 19 of 20
==========================  ===================================================

``make bench-fails`` builds the six-lane bench and sees it fail on a copy of ``drops`` with one seed energy, one dropped-event marker or one counter value changed, and on the unchanged case with the latency bound cut from 22 to 12 edges (``+latency_bound=12``), where the first record of row 0 reads 13 edges (``tests/bench_fails.sh``).

Eight lanes
-----------

``make bench-lanes8`` builds the bench with ``-DHSU_LANES=8`` and requires BENCH PASS from every run on ``tests/cases/lanes8/``, and ``make function`` runs it after ``bench-fails``. The bench takes LANES from ``hsu_pkg::LANES``, so the same source checks either build. It computes the read edge R_0 + g(k) for the latency check and the last beat R_0 + E - 1 for the ``seed_last`` bound, and it fails when ``event_cycles`` differs from E or CONFIG differs from LANES.

The two sets differ where the lane count changes what can happen:

- ``overrun`` at six lanes adds three events 432 edges apart (the third is an overrun), and an event whose word 0 comes exactly at the free edge R_0 + 575 of the first buffer and one edge before it. The marker that holds a read start leads to an overrun at six lanes only with the events after it 575 and then 576 edges apart.
- ``dense`` spaces the near ties five bins apart over six events at six lanes, because three shares a factor with six, and checks six maxima in each step of the last row.
- ``cfg_reset`` at six lanes delays events 3 to 5 by a few edges so that the held write finds a configuration edge 1.5 to 6.5 ns after the read start.
- ``train`` at six lanes sends its events 576 edges apart, so the 144-edge gaps hold the stray words and the read starts drift until event 148 is an overrun. At eight lanes the full rate leaves no gap, so the events come 433 edges apart. Every marker then goes out in the spare edge, no read start is held and none of the 152 events is lost.
- To keep the six-lane set at 5.9 MB, the runs that test framing and resets send at most three different contents (four in ``workload``), and ``framing`` leaves the stray-counter saturation to the eight-lane set, because it does not depend on the lane count.

=====================  ===================================================  ==============================
Figure, eight lanes    Result                                               Command
=====================  ===================================================  ==============================
Bench runs             12 of 12 pass                                        ``make bench-lanes8``
``event_cycles``       432                                                  ``make bench-lanes8``
Worst seed latency     18 edges (``dense``), 14 (``kernel``), 13 elsewhere  ``make bench-lanes8``
Line, branch coverage  98.8% and 97.5%                                      ``signoff run`` at eight lanes
Mutants                29 of 30 and 19 of 20, second draw 27 and 18         ``signoff run`` at eight lanes
=====================  ===================================================  ==============================

The coverage and mutant figures at eight lanes were taken while eight lanes were the design's value, before the skew and queue-slot additions, and have not been repeated since.

One survivor of that eight-lane draw, a line-buffer read clock-gate enable stuck at 1, was argued from reads that run without a gap from row 1 to the end of the row-35 stream. It has not been drawn at six lanes.

Counter clear
-------------

A write to a counter clears it (interface note, Counter clear). The bench's checks of the clear were written from that section. The twelve runs stay as they are, and five of them gain a phase after their own checks:

==============  ==========================================================================================
Run             Counter clear phase
==============  ==========================================================================================
``framing``     STRAY saturated and read at 65535 while strays go on, cleared in mid-stream in the edge of a count, read again, then cleared when quiet
``tables``      a STRAY clear due at R_0 + 4 (R_0 + 10 at eight lanes) and an EVENTS clear due at R_0 + 38 (R_0 + 33), both made at R_0 + 41, and all four counters read
``dense``       each counter cleared while it counts: EVENTS after a read start, SEEDS_LOST between losses and on a loss edge, DROPPED among drops one an edge, STRAY among strays at every edge
``core_reset``  with strays at every edge, a clear pending across a core reset, one raised just after it ends and one acknowledged just before it, each made at a + 45, and a reset about 12 ns before ``reg_ack`` that keeps the counts from a + 2
``cfg_reset``   a clear as the first access after a configuration reset, clears lost to a configuration reset one and three cycles after the request (either outcome taken), and held-back clears withdrawn before R_0 + 41
==============  ==========================================================================================

The bench computes the access edge of every clear from the note and fails when a case plans another one. Every clear's write returns 0, with write data of 0, all ones, 0x00010000 or 0x5A5A. The model has eight tests of the clear (class ``CounterClear`` in ``model/test_model.py``).

``make counter-clear-mutants`` runs ``tests/counter_clear_mutants.sh`` at both lane counts. It builds the bench once for each of 18 mutants of the new RTL lines (a clear ignored, the count kept, the wrong counter, a read clearing, a clear one edge late, a clear not held back, a clear that needs nonzero data, and others) and fails unless some run fails on each. A mutant that changes nothing, one that changes only a comment, and one that does not compile each make the script fail.

At commits 5025bcd and fc5a89e all 18 mutants are caught at six lanes and at eight.

No run has a clear that meets an overrun's count at W_431 + 1, and the EVENTS count at R_0 is checked only through the held-back clear. The note's statement of the access edge holds only where no ``core_clk`` edge falls in the request synchronizer's setup window, so the cases keep at least 0.15 ns between them.

Surviving mutants
-----------------

- Booth digit 111 in a lane taken as negative (``booth_negative`` reduced to ``high``, drawn as ``middle && low`` stuck at 0 and as ``!(middle && low)`` stuck at 1). The digit is zero. For digit i the original row adds 2^(25 + 2i) through its inverted sign bit, and the mutant adds (2^25 - 1) 2^(2i) plus the one at bit 2i from the shared row, which is the same 2^(25 + 2i). Nothing is truncated, because the product has 37 bits, so the mutant is equivalent.
- Store SRAM 0 ``we_in`` stuck at 1. The extra writes go to the address that is being read in that edge, and the macro returns the old word. That word is read once per event and is written again before the next read of the buffer, so the mutant is equivalent.
- ``phi_first`` held for every beat of row 0 (``column_q == 0`` stuck at 1). ``peak_start`` then repeats for B beats and reloads the threshold copy from R_0 + 11 to R_0 + 10 + B. Requests are held from R_0 to R_0 + 40, so the staging table cannot change in that time and the copy is the same. The mutant is equivalent at both lane counts.
- Answered by new stimulus and seen failing on the second draw's mutant netlist: the skew comparison that finds a fifth word against a lagging link at one word (``skew``, the stray count read back), and a row 34 record in queue slot 5 (``dense``, a seed energy).
- The reset flag in the register block's take condition stuck open (second draw, number 107) was first taken as equivalent, because a request pending across a long core reset is repeated and acknowledged as the interface note requires either way. A reset of one to three edges that begins less than 21 ns before ``reg_ack`` rises shows the difference. The access then counts as done before the reset, so the write must be lost to the defaults, but the mutant repeats it as soon as the reset ends because the request is still up. The short resets in ``core_reset`` catch it, where the read-back shows the written value instead of 256.

Own checks
----------

These cover what ``signoff`` does not measure. Each was seen to fail once on a bad input.

============================  ==============================================  ===========================================
Check                         Command                                         Bad input shown
============================  ==============================================  ===========================================
Scan shift through chains     ``scripts/scan_shift_sim``                      ``--break`` cuts chain 3
Four-state reset              ``scripts/reset_sim``                           ``--break core``, ``--break cfg``, ``--break tie``
SLVT share, at most 28%       ``scripts/slvt_share.py``                       a limit of 5%, a file that is no database
Floorplan and scan targets    ``scripts/check_floorplan.py``                  ``tests/check_floorplan_fails.sh``
Seed latency                  the bench, on every record                      ``tests/bench_fails.sh``
============================  ==============================================  ===========================================

The CI run (``make test``) passed in a fresh clone in about 31 minutes, with the function checks beside the flow.

The reset simulation lists every output bit that is unknown at its end, classed as control, tied or data. Control bits must be known, the tied bits ``reg_rdata[31:16]`` must read 0, and data bits may stay unknown. On the final netlist of runs/signoff_final.rst, ``reg_rdata[15:0]`` stay unknown because the read-data register has no reset and no read is made, and ``seed_data[36]`` stays unknown from four-state pessimism on the unreset column tag, although its real value is 0 (runs/reset_unknowns.rst). That bit is also unknown at the restart marker, where the interface note requires ``seed_data`` to be 0, so the check does not prove that requirement at gate level.

Not run yet: coverage or mutants at eight lanes since six became the design's value.
