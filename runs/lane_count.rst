Lane count
==========

We keep the LANES value whose placed count, without fill and taps, is nearest 48,000, and we placed both legal neighbours of the plan's value that are built. Six and eight lanes were synthesized and placed with the same flow, each on its own outline sized for 53% of the L. Twelve lanes remain unbuilt, because the line buffers would need one lane cycle a word and the window four store words.

=======  ==================  ===============  ============  ==============  =======================
LANES    Synthesized cells   Placed cells     Flops         Setup WNS/TNS   Outline (um)
=======  ==================  ===============  ============  ==============  =======================
8        57,393              59,141           10,009        -8.8 / -68.8    296.352 x 185.22
6        50,100              51,864           9,032         -20.3 / -64.2   289.224 x 180.63
=======  ==================  ===============  ============  ==============  =======================

Placed cells are the standard cells of ``3_place.odb`` without taps and macros, as ``make place-timing`` counts them by threshold voltage (eight lanes: 16,140 L, 39,248 R and 3,753 SL; six lanes: 14,612 L, 34,383 R and 2,869 SL). Timing is at the slow corner in ps, with ideal clocks, 5% derates and the specification's uncertainties. Both placements pass ``make check-floorplan``.

Six lanes place 3,864 cells above 48,000 and eight lanes 11,141, so the design takes six lanes. The 7,277 cells saved come from the two lane columns, the narrower line-buffer words (12 bins, 192 of the 256 bits) and the r/z and peak logic that follows their width, less what the reader's beat counter and the word rotation at the store's read register add.

Six lanes read one event in 576 edges. The links still deliver one word an edge, so events must be 576 edges apart, which is the rate max(432, 3456 / LANES) that the specification accepts, within the 675-edge event slot. The bench gives ``FIGURE event_cycles 576`` and ``FIGURE lanes 6``, and its worst seed latency is 18 edges against the bound of 22 (``signoff run signoff/albion_hsu.toml --only lock,design,bench``). The eight-lane bench still runs as a second configuration (``make bench-lanes8``, 10 of 10 runs pass, 432 edges an event).

The placed counts come from the runs in ``build/flow`` (eight lanes, before the lane change) and from the six-lane run of the same flow with ``VERILOG_DEFINES=-DHSU_LANES=6`` and the six-lane outline, which is now the committed default.
