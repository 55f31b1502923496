Design review
=============

The plan was read against the requirements in independent passes that worked concrete cases through it and kept only the faults that a failing case showed. A second reading of the plan added cases S1 to S5, a review of the six-lane change added L1 to L7, a review of the kernel's sum register added K1 to K7, a review of the first whole sign-off added C1 to C8, and a review of the counter clear of release 1.2 added E1 to E4. Every fix below is in the specification, the interface note or the floorplan note unless the row says otherwise. The last column names the bench run or flow run that covers the case and its result on the current design, which has six lanes. On the released design the bench runs were run again by sign-off's bench check in the release run (runs/signoff_release.rst, 16 of 16 items), the model tests and the eight-lane bench by CI at commit a91fe05, and the floorplan, scan and reset checks by the release run's own checks; the RTL, the bench and the cases are the same as in every row's run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, result
   * - R1
     - Events at the full rate lost every third event, because the hand-over was decided three registers ahead of the store (648 edges per event instead of 432 at eight lanes).
     - serious
     - Every hand-over is decided at the store's write port. A buffer is free from the edge after its last read, and the reader starts in the edge after an event's last write.
     - bench ``test=workload``: eight events with zero gap, no drop, ``event_cycles`` = 576 at six lanes and 432 at eight (``make bench-lanes8``), passes
   * - R2
     - A long event could not be dropped whole without waiting for the next first marker, which held every event at the 675-edge slot and never released the last one.
     - serious
     - An event is complete at its 432nd word and goes to the reader at once. A valid word with no open event is a stray word, counted on its own.
     - bench ``test=framing``: stray words, a short event and a long idle gap, passes
   * - R3
     - A threshold written five edges after a read start reached the peak finder but not the lanes, so one event was searched with mixed tables.
     - serious
     - From a read start for 41 edges the core holds back every request and its acknowledge, so every stage loads the same staging values.
     - bench ``test=tables``: writes at every offset 0 to 40 around read starts, passes
   * - R4
     - Links were assumed to run in lockstep, so a one-word skew dropped every event.
     - serious
     - A four-word alignment FIFO per link, skew counted per link, flags read only on valid words.
     - bench ``test=skew``: skew 0 to 3 with gaps (no drop) and 4 (dropped), passes
   * - R5
     - At 6 and 12 lanes the line-buffer layout, the window and the floorplan did not fit.
     - serious
     - A line-buffer word holds whole lane cycles, the reader rotates words at 6 and 12, the window spans four words at 12, and the lane count is chosen from placed counts at two legal values.
     - six and eight lanes both placed, 51,864 and 59,141 placed cells, six chosen (runs/lane_count.rst). With the sum register the six-lane placement has 51,718 cells (runs/kernel_sum_stage.rst). Bench and model pass at six lanes and at eight (``make bench-lanes8``)
   * - R6
     - Gated registers missed the synchronous reset and could surface a false seed.
     - minor
     - The synchronized reset is ORed into every clock-gate enable.
     - four-state reset simulation passes on the final netlist, and so does sign-off's gate simulation (runs/signoff_final.rst)
   * - R7
     - A core reset in mid-event left the seed stream without an end marker.
     - minor
     - The restart marker (see S1) in the first edge after a core reset.
     - bench ``test=core_reset``, passes
   * - R8
     - A read across a core reset could return a value the register never held.
     - minor
     - The read-data hold register has no reset and is captured on the synchronized acknowledge. A request pending across a core reset is carried out after it.
     - bench ``test=core_reset``, passes
   * - R9
     - Three maxima in one edge of the side-by-side tail overflowed a small queue.
     - minor
     - A twelve-record queue drained two an edge, 19 edges at worst at six lanes and 18 at eight.
     - bench ``test=dense``: dense peaks in rows 33 to 35, worst latency 19 edges at six lanes and 18 at eight, passes
   * - R10
     - Scan stitching by location could break a synchronizer.
     - minor
     - Stitching keeps synchronizer stages adjacent and ends no chain on a first stage.
     - scan shift simulation passes on every chain of the final netlist, and sign-off's crossings check passes on it (runs/signoff_final.rst)
   * - R11
     - Radix-4 Booth read N = 2048 as negative.
     - minor
     - N is zero-extended to 13 bits.
     - bench ``test=kernel``: w = 0 with N = 2048, N = 4095, passes
   * - R12
     - A 60 ps early SRAM clock left 3 to 15 ps of hold slack at FF.
     - minor
     - At least 45 ps of lead at FF, reported for every macro at both corners.
     - clock tree of the eight-lane placement: every SRAM leads by 53.8 ps or more at FF (runs/sram_clock_leads.rst). Six-lane clock tree: every SRAM leads by 53.6 ps or more at FF (runs/sram_clock_leads.rst). Sign-off hold at FF misses by 1.1 ps on three paths from ``scan_in[5]``, none at an SRAM (runs/signoff_final.rst)
   * - R13
     - Nothing joined M8 to M6, both horizontal.
     - minor
     - Sparse M7 straps with the kit's V6 and V8 cut pitches.
     - sign-off grid check passes on the routed database, every supply pin connected. Static drop is 4.61% on VDD at the core's corner beside the notch against 2.5%, open (runs/signoff_final.rst)
   * - R14
     - Kernel stage 1 held about 550 ps of logic.
     - minor
     - The last compressor level moves into stage 2.
     - placement at eight lanes: WNS -6.9 ps at SS (runs/place_timing.rst). Six-lane placement: WNS -20.3 ps at SS with ideal clocks before the sum register (runs/lane_count.rst), +66.5 ps with it (runs/kernel_sum_stage.rst)
   * - R15
     - Utilization over the box reads 44.5% where the L reads 53%.
     - minor
     - The floorplan check reports both and holds only the L figure to 53%.
     - floorplan check on the six-lane placement before the sum register: 53.0% of the L and 44.5% of the box at the start, 53.4% and 44.9% placed, passes. On the outline sized for the sum register: 52.9% of the L and 44.4% of the box at the start, 53.1% of the L placed, passes. Seen failing on a moved sliced register at eight lanes
   * - R16
     - At 12 lanes the rate stays 432 edges, since the links carry one word an edge.
     - minor
     - The rate is max(432, 3456 / LANES).
     - locked throughput goal, bench ``event_cycles`` = 576 at six lanes and 432 at eight (``make bench-lanes8``)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, result
   * - S1
     - Seed records carry no event number. A dropped event gave no marker, so the consumer took the next event's seeds as the dropped one's, and a core reset could add or lose a count.
     - serious
     - Every event, processed or dropped, gives exactly one ``seed_last`` in event order, and a core reset is marked by the otherwise unused code ``seed_valid`` = ``2'b10``.
     - bench ``test=drops``, ``test=overrun`` and ``test=core_reset``, pass
   * - S2
     - After a configuration reset, a table write that the core was holding back could be carried out later and take the acknowledge of the next write.
     - serious
     - The core cancels a held request when the synchronized request falls. Address and write data have no reset and stay unchanged for one ``cfg_clk`` cycle after the request falls.
     - bench ``test=cfg_reset``, passes
   * - S3
     - A write acknowledged by the core and then erased by a core reset could still be reported done.
     - serious
     - The configuration side waits two edges after the synchronized acknowledge and cancels on a synchronized, stretched core-reset flag, keeping the request for repetition.
     - bench ``test=core_reset``, passes
   * - S4
     - At 12 lanes a single-port line buffer needs a read and a write in one edge at every row change, and delaying the data breaks the 22-edge bound.
     - serious
     - At 12 lanes the reader leaves two idle edges after each row (360 edges an event). Six and eight lanes are built, and 12 is not.
     - not built yet; the rule is in the specification
   * - S5
     - Row-then-phi seed order is impossible for rows 33 to 35, which are decided side by side.
     - minor
     - The order is by deciding step, then row, then phi. Rows 33 to 35 interleave, and the model drops in the same order.
     - bench ``test=dense`` and the model tests, pass

Six-lane review
---------------

The review traced the six-lane read schedule, word rotation, window, line buffers, table hold-back, seed order and clock gating through the RTL and found them consistent with the specification. Its seven findings are faults in the notes' figures and stated limits. None of them breaks the 22-edge bound or the read schedule.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, result
   * - L1
     - A seed of rows 33 to 35 at phi 90 to 95 is decided in step 575, which reads nothing, and depends on word 431, read at R_0 + 574. The latency table was the eight-lane one (13 edges, up to 6 of queueing, worst case 19 at both lane counts), which gives 20 edges here, while the RTL gave 18 (19 since the sum register).
     - minor
     - The specification lists the stage edges as the RTL has them (seed port register at s + 13 since the sum register, no separate peak look-ahead edge, queue wait up to 5) and gives the latency per lane count, worst case 19 edges at six lanes and 18 at eight.
     - bench ``test=dense``: queue full in rows 33 to 35, worst latency 19 edges at six lanes and 18 at eight (``make bench-lanes8``), bound 22, passes
   * - L2
     - At six lanes tap 0 of lane 0 reads bin 6 c - 6, so every column keeps both window words (32 bits). The floorplan note still gave 16 or 32 window bits a lane and the eight-lane total of 2,996 sliced registers.
     - minor
     - The floorplan note gives the six-lane groups: 32 window bits in every column and 2,274 registers in all.
     - six-lane floorplan: 2,274 sliced registers placed in six columns of 14.50 um. ``make check-floorplan`` on the six-lane placement: 2,274 sliced registers on their sites, passes. With the sum register: 2,544 registers in six columns of 14.62 um, on their sites, passes (runs/kernel_sum_stage.rst)
   * - L3
     - The outline sizing called 288.792 um by 180.36 um the smallest box that holds the L and took one row and eight sites more. That box gives an L of 42,952.4 um2, 53.12%, and the chosen 289.224 um by 180.63 um is the smallest near W = 1.6 H that reaches 53% (52.98%).
     - minor
     - The floorplan note names the chosen box as the smallest and states the margin: the L is 13.7 um2 larger than 53% needs, room for 7.3 um2 of cells (about 20 scan flops). Whether to size the outline with a stated margin before the RTL is frozen is not decided.
     - ``make check-floorplan`` on the six-lane placement: 53.0% of the L at the start, passes. The outline was sized again for the sum register, 290.412 um by 181.44 um and 52.9% of the L at the start, and the check passes on it (doc/floorplan.rst)
   * - L4
     - The floorplan note said no row beside a macro is shorter than 14 um, because such a row would get no tap, and that the 2 um gaps between stacked macros hold no row. The six-lane floorplan has 1,388 rows under 14 um (12.96 um in the store channels, 13.608 um beside the ``u_peak`` stack, 13.932 um in the merge strip), and the stacked line buffers stand 2.88 um apart with two rows in each gap.
     - minor
     - The widths stay. The floorplan note gives the row lengths and the 2.88 um gap, and states that every short row holds the kit's tap cell as an endcap at both ends.
     - six-lane floorplan database, measured once: every row holds a tap cell, and the gap rows hold inner taps. ``make check-floorplan`` reports neither row lengths nor taps per row, so no check covers this yet
   * - L5
     - With one stray first word on link 0 in each 144-edge gap of a full-rate train, every event after the first carries one drop (d = 1). Each read start is then held one edge more than the last, and the 149th event is an overrun, where the interface note said that a held read start causes no overrun at six lanes.
     - minor
     - The interface note states that the 145 edges of slack at the full rate are shared by every held read start, and that an event is an overrun once the read start two events before it has been held by more than 145 edges in total.
     - bench ``test=train``: 152 full-rate events with a stray first word on link 0 in each gap, read start n held n edges and event 148 the first overrun, passes. The model test of the rule passes too. At eight lanes the events come 433 edges apart and none is held (``make bench-lanes8``), passes
   * - L6
     - While the reader reads an event and no other event completes, first words on link 0 in 300 edges in a row drop 299 events. The pending count stops at 255, so 44 dropped events give no ``seed_last`` while DROPPED reads 299, against one ``seed_last`` for every event. The same holds at eight lanes.
     - minor
     - The interface note states the limit of 255 pending markers and that drops beyond it are counted in DROPPED without a ``seed_last``. The count is not widened, because the reader sends no marker during a read and the links cannot be held off, so a wider count would only move the limit.
     - bench ``test=pending``: 255 and then 299 drops during one read, exactly 255 markers after each burst and DROPPED 554, passes at six and eight lanes (``make bench-lanes8``). The model test passes for 255, 256 and 299 drops
   * - L7
     - The floorplan note placed the seed pins at x = 0.6 W = 173.534 um from y = 0.6 H + 4 um = 112.378 um. The notch's edge lies at 173.556 um and its foot at 108.27 um, so pins at those figures would stop 22 nm short of the edge.
     - minor
     - The floorplan note gives the notch's x and a start 4 um above the notch's foot. ``flow/pins.tcl`` is left as it is, because it already draws the pins from the notch's corner.
     - six-lane floorplan: all 61 seed pins on M6 from x = 173.316 to 173.556 um and from y = 112.768 um. ``make check-floorplan``, which requires every seed pin to end on the notch's x at or above its foot, passes on the six-lane placement. The outline for the sum register moved the notch to x = 174.258 um and y = 108.81 um, and the check passes there too

In short:

- Fixed in the notes: L1 in the specification, L2, L3, L4 and L7 in the floorplan note, and L5 and L6 in the interface note.
- Covered by a passing run: L1 (bench ``dense`` at both lane counts), L2, L3 and L7 (the six-lane floorplan and ``make check-floorplan``), L5 (bench ``train`` and a model test) and L6 (bench ``pending`` and a model test).
- Not covered by any test yet: L4 has only the one measurement of the floorplan database.
- Left as it is: the store channels and the merge strip keep their widths (L4), the pending count keeps 8 bits (L6) and ``flow/pins.tcl`` is unchanged (L7), each for the reason in its row.
- Open: whether the outline carries a stated margin before the RTL is frozen (L3).

Sum register review
-------------------

The kernel's sum register (``sum_q``, with the Booth digits aligned to it) came after the six-lane review and was reviewed on its own. The review traced every side-band signal of the lane array through the stages s + 3 to s + 8 at both lane counts, including the first and last columns, the row 35 to row 0 change between events and the table switch at R_0, and found them aligned. The new registers have no reset, are clocked by the column gate whose enable covers s + 3 to s + 8, and nothing reads them before the first beat writes them. Two mutants in copies of the RTL (the row norm one stage early, the last valid stage dropped from the gate's enable) failed four and six bench runs. The seven findings below are stale figures and names in the notes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, result
   * - K1
     - The threshold copy now loads at R_0 + 11. The verification note's argument for an equivalent mutant still gave R_0 + 10 to R_0 + 9 + B, and so does a comment in ``hsu_regs``.
     - minor
     - The verification note and the RTL comment give R_0 + 11 (to R_0 + 10 + B), still inside the 41-edge hold-back.
     - bench ``test=tables`` covers the hold-back, passes
   * - K2
     - The specification's stage table named only ``stage1_q`` to ``stage4_q`` for s + 4 to s + 8, and its kernel list called the add stage 3 while the RTL's comments count ``stage3_q`` as kernel stage 3.
     - minor
     - The kernel list gives each register with its edge, ``stage1_q`` at s + 4 to ``stage4_q`` at s + 8.
     - document only
   * - K3
     - The specification said the kernel uses 4:2 compressors. The RTL has only 3:2 compressors in both stages.
     - minor
     - The specification names 3:2 compressors and cites radix-4 recoding alone.
     - document only
   * - K4
     - The six-lane worst case was given for rows 33 to 35 only. Any row's phi 90 to 95 with a full queue reaches 19 edges, and ``dense`` shows it at row 10.
     - minor
     - The specification gives the case for any row.
     - bench ``test=dense``, 19 edges, passes
   * - K5
     - The eight-lane sliced-register count (2,996) and box (296.352 um by 185.22 um) date from before the sum register, which adds 45 synthesized flops a lane.
     - minor
     - The floorplan note says so and gives about 3,356 registers at eight lanes. No eight-lane floorplan has been placed since.
     - not run
   * - K6
     - Rows R5, R12, R14, R15, L2, L3 and L7 of this note gave the figures of the pipeline before the sum register as results on the current design.
     - minor
     - Each row now gives both, with the run that made each figure.
     - document only
   * - K7
     - The record of the sum stage said 48 flops a lane and 294 in all. The RTL has 312, and synthesis keeps 294 because three bits of ``stage2_q`` are constant in every lane.
     - minor
     - The record gives both counts.
     - document only

Closure review
--------------

The first whole sign-off (runs/signoff_final.rst) was read class by class against the requirements and the limits, and each miss was traced to a cause before anything changed. The findings below are those causes. The fixes are in the constraints, the flow scripts and the synthesis settings; the RTL is unchanged by them. The last column gives the run on the released design.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - C1
     - ``scan_en`` was held by case analysis in both sign-off modes and false-pathed in the flow, so its net to about 9,300 scan-enable pins and the clock gates' test enables was timed nowhere. A late enable at the shift clock would shift wrong data with every check passing.
     - major
     - Sign-off's shift mode leaves ``scan_en`` free and times it against its input budget of 40% of the 10 ns shift period. The flow bounds it with a maximum delay of one shift period, which the repair steps meet, instead of a false path. Across the two clocks setup stays timed and only hold is cut, each with its reason (runs/scan_enable_timing.rst).
     - sign-off's ``constrained``, ``exceptions``, ``sdc`` and ``slack`` in shift mode, release run (runs/signoff_release.rst): pass
   * - C2
     - The two rows between the top line buffers' halo and the north edge lay above the last M6 strap and were fed from one M5 strap 43 um west of the notch, so the static drop beside the notch was 4.61% on VDD and 2.68% on VSS against 2.5%.
     - major
     - An M6 pair along the north edge, M5 pairs beside macro edges without pins, and the M8/M9 mesh at the M7 pitch (runs/ir_grid.rst; the floorplan note).
     - sign-off's ``ir``, release run: 1.49% on VDD and 1.83% on VSS against 2.5% (estimate), pass
   * - C3
     - The ECO stage let every cell move and kept every net's guides, so two hold buffers became 246 cells, 252.9 um of movement and 1,331 reopened nets, and the router counted 831,999 violations (runs/eco_stage.rst).
     - major
     - Unchanged cells are locked, new cells legalize within 10 um, only changed nets are reopened and the guides of kept nets are cleared. The stage runs in two sessions: the first extracts and decides, the second makes the change list on a fresh copy of the routed database, swaps in place with every wire kept. The incremental router pass itself is not solved.
     - ``make signoff``, closure run (runs/signoff_closure.rst): 30 threshold-voltage swaps made in place, routing kept, sign-off's routing and LVS pass. A repair that needs new wires still has no router pass that has run to its end: open (runs/eco_stage.rst, trials 5 and 8). Release 1.2's counter clear ECO routed its 25 nets with every other net held as a special net, in three rounds of a routing session and a rule check (8, 3 and 0 corner spacings on open nets) in 5.0 minutes, and ``make signoff`` at b38d92c passes its routing, DRC and LVS checks (runs/eco_counter_clear.rst)
   * - C4
     - The four-state reset simulation passed with ``reg_rdata[31:16]`` and one ``seed_data`` bit unknown at the end, where the interface specifies 0 for the first.
     - minor
     - The check lists and classes every unknown output bit (runs/reset_unknowns.rst). ``reg_rdata[31:16]`` is driven by tie cells and reads 0 once the simulator breaks the tie loop; ``seed_data[36]`` is four-state pessimism from an unreset column register and stays listed.
     - ``scripts/reset_sim`` on the final netlist of the release run: pass, no control or tied output unknown; 18 data bits unknown, ``reg_rdata[15:0]``, ``seed_data[7]`` and ``seed_data[36]``, each classed
   * - C5
     - One hold margin of 15 ps everywhere left the scan inputs 1.1 ps short at FF, where the step from estimated to extracted wires was 18.6 ps, while the link inputs took 2,654 hold buffers.
     - major
     - The margin goes where the step was measured: 14 ps in general and 10 ps more on the scan inputs and the store data registers, in the flow only (runs/hold_margin.rst).
     - sign-off's ``slack``, release run: hold met at every corner in both modes; the tree stage added 6,193 hold buffers against 6,552 before, and global route 214
   * - C6
     - ``u_merge.merge_last_q`` was clocked 47.0 ps after the mean at SS against a port-register window of 44.45 ps, which the ECO move had to mend.
     - major
     - The clock-tree stage moves any port register more than 30 ps from the mean to a leaf within 30 um once the tree is built, before timing repair.
     - sign-off's ``clocks``, release run: pass, with 31 port registers moved in the tree stage and none in the ECO stage
   * - C7
     - The rtl check failed on the final netlist: synthesis had recoded the state register ``u_regs.target_q``, and 787 of 9,515 registers no longer matched.
     - major
     - Synthesis keeps the state encoding as written (no FSM recoding).
     - sign-off's ``rtl`` on the final netlist, release run: pass
   * - C8
     - Three pins at FF slewed 0.3206 ns against 0.32 ns after extraction; the flow had repaired slew on the estimate without margin.
     - minor
     - Slew is repaired 25% inside its limit at global route, the shortfall of the estimate measured on the release run's two failing nets, and capacitance 10% inside; the ECO stage swaps a net's driver to a faster twin where that alone clears the net (runs/slew_repair.rst).
     - sign-off's ``electrical``: release run 40 pins over at SS (0.360 ns at worst) and 22 at FF; closure run (runs/signoff_closure.rst) pass, 0.293 ns at worst at SS, on a net that no repair step holds below the limit

Counter clear review
--------------------

Release 1.2 clears a counter on a write to it. Before the patch was written, the changed interface note and the specification were read by a reviewer who had only those two documents and the change, and who worked clears in mid-traffic, in the edge of a count, on a saturated counter, in the hold-back window and around both resets through them. The saturated counter, two clears in a row, writes to CONFIG and unmapped addresses, the EVENTS count at a read start and a lost acknowledge held. The four findings below each come with the failing case. The tests are phases of the patched bench (eco/counter_clear.patch), run by sign-off's bench check under the ECO configuration.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, result
   * - E1
     - STRAY takes four stray words an edge. A read with its access at A1 and a clear with its access at A2, at least 80 ns later, leave the counts of A1 + 1 to A2 out of both intervals, and the note did not say so. DROPPED is the worst case, because drops beyond the marker limit show only there.
     - serious
     - The note states the loss and the way to avoid it (successive reads without a clear). A write stays a clear that returns the content after it, 0, as the change defines; a read-and-clear that returns the old count would contradict that and is not built.
     - bench ``test=framing``: STRAY read at 65535 while strays go on, then cleared in mid-stream, and the next read holds only the strays after the clear; ``test=dense``: each counter cleared while it counts and read afterwards. Pass at six and eight lanes
   * - E2
     - A stray word sampled at edge t and a clear swept from t - 2 to t + 6 give 1 or 0 at the next read, and the note gave no counting edge for any counter, nor whether a read includes the count of its own access edge.
     - serious
     - The note gives each counter's counting edge (EVENTS at R_0, a drop at t + 3, an overrun at W_431 + 1, strays at t + 2, lost maxima at R_0 + s + 13), that a read at edge A includes the counts up to A, and that the access edge is exact only when no ``core_clk`` edge falls in the request synchronizer's setup window.
     - bench ``test=dense`` and ``test=framing``: clears in the edge of a STRAY count (t + 2), among drops one an edge (t + 3) and on a SEEDS_LOST edge (R_0 + s + 13), each checked to the count; model tests of every counting edge. Pass. No clear meets an overrun's count (W_431 + 1) in any run
   * - E3
     - A clear pending across a core reset, with strays from a + 2, had no stated access edge, and a clear acknowledged just before a reset could be repeated or not, with different counts.
     - minor
     - The note gives the access at a + 45 for a pending or repeated clear, and the other outcome for a reset that begins less than 21 ns before ``reg_ack``. The design keeps its reset flag, so the edge is stated rather than moved to a + 2.
     - bench ``test=core_reset``: with strays at every edge, a clear pending across the reset, one raised just after it ends and one acknowledged just before it are each made at a + 45, and a reset about 12 ns before ``reg_ack`` keeps the counts from a + 2. Pass
   * - E4
     - A clear whose request rose before R_0 but whose access would fall at R_0 is held back, while the note spoke of a clear requested between R_0 and R_0 + 40.
     - minor
     - The note speaks of the access edge: a clear whose access would fall between R_0 and R_0 + 40 is made at R_0 + 41.
     - bench ``test=tables``: a STRAY clear due at R_0 + 4 and an EVENTS clear due at R_0 + 38 are made at R_0 + 41, the latter clearing that event's own count; ``test=cfg_reset``: held-back clears withdrawn by a configuration reset before R_0 + 41 leave their counters unchanged. Pass
