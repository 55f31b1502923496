Design review
=============

The plan was read against the requirements in independent passes that worked concrete cases through it and kept only the faults that a failing case showed. A second reading of the plan added cases S1 to S5. Every fix below is in the specification. The last column names the bench run or flow run that covers the case and its result on the current design.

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
     - Events at the full rate lost every third event, because the hand-over was decided three registers ahead of the store (648 edges per event instead of 432).
     - serious
     - Every hand-over is decided at the store's write port. A buffer is free from the edge after its last read, and the reader starts in the edge after an event's last write.
     - bench ``test=workload``: eight events with zero gap, no drop, ``event_cycles`` = 432, passes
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
     - bench and model at LANES = 8 pass. Only eight lanes are built, so the count rule is still open (runs/lane_count.rst)
   * - R6
     - Gated registers missed the synchronous reset and could surface a false seed.
     - minor
     - The synchronized reset is ORed into every clock-gate enable.
     - four-state reset simulation of the synthesized netlist passes; sign-off gate simulation not run yet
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
     - A twelve-record queue drained two an edge, 19 edges at worst.
     - bench ``test=dense``: dense peaks in rows 33 to 35, worst latency 17 edges, passes
   * - R10
     - Scan stitching by location could break a synchronizer.
     - minor
     - Stitching keeps synchronizer stages adjacent and ends no chain on a first stage.
     - scan shift simulation of a stitched placement passes; sign-off crossings after layout not run yet
   * - R11
     - Radix-4 Booth read N = 2048 as negative.
     - minor
     - N is zero-extended to 13 bits.
     - bench ``test=kernel``: w = 0 with N = 2048, N = 4095, passes
   * - R12
     - A 60 ps early SRAM clock left 3 to 15 ps of hold slack at FF.
     - minor
     - At least 45 ps of lead at FF, reported for every macro at both corners.
     - clock tree report of every macro at both corners: 37.6 to 59.0 ps at FF against the earliest driver, store SRAMs 0 and 1 short (runs/macro_pin_tracks.rst); sign-off hold not run yet
   * - R13
     - Nothing joined M8 to M6, both horizontal.
     - minor
     - Sparse M7 straps with the kit's V6 and V8 cut pitches.
     - not run yet
   * - R14
     - Kernel stage 1 held about 550 ps of logic.
     - minor
     - The last compressor level moves into stage 2.
     - placement: WNS -6.9 ps at SS (runs/place_timing.rst)
   * - R15
     - Utilization over the box reads 44.5% where the L reads 53%.
     - minor
     - The floorplan check reports both and holds only the L figure to 53%.
     - floorplan check: 53.3% of the L, 44.8% of the box, passes, and fails on a moved sliced register
   * - R16
     - At 12 lanes the rate stays 432 edges, since the links carry one word an edge.
     - minor
     - The rate is max(432, 3456 / LANES).
     - locked throughput goal, bench ``event_cycles`` = 432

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
     - At 12 lanes the reader leaves two idle edges after each row (360 edges an event). Only LANES = 8 is built.
     - not built yet; the rule is in the specification
   * - S5
     - Row-then-phi seed order is impossible for rows 33 to 35, which are decided side by side.
     - minor
     - The order is by deciding step, then row, then phi. Rows 33 to 35 interleave, and the model drops in the same order.
     - bench ``test=dense`` and the model tests, pass
