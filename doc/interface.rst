Albion-HSU interface
====================

Albion-HSU takes the four stage-1 partial histograms of one endcap sector on four links, adds them, smooths the sum in phi and in r/z, and sends the local maxima that pass a per-row threshold as seed records. This note gives what is seen at the ports and registers, to the cycle where verification needs it. Everything on the links and the seed port is on ``core_clk``, and the register port is on ``cfg_clk``.

Conventions
-----------

- An edge is a rising edge of the named clock. A port value is sampled at an edge, and a registered output changes just after the edge that loads it.
- A histogram has 36 rows (r/z) by 96 phi bins of 16-bit unsigned energy. Word k of an event (0 to 431) carries row k / 12 and bins 8 (k mod 12) to 8 (k mod 12) + 7, with bin j of the word in bits 16 j + 15 to 16 j.
- A processed event is one that reaches the reader. A dropped event is counted and never gives a seed.
- The lane count L is fixed when the block is built and reads back in CONFIG. The core reads a row in B = 96 / L beats and an event in E = 36 B beats, one beat per edge.

==========  ====================  ======================
Lanes L     Beats a row (B)       Beats an event (E)
==========  ====================  ======================
8           12                    432
6           16                    576
==========  ====================  ======================

Ports
-----

========================  =====  =====  ===========================================================
Port                      Dir    Clock  Use
========================  =====  =====  ===========================================================
``core_clk``              in            core clock, 889 ps
``cfg_clk``               in            configuration clock, 10 ns, asynchronous to ``core_clk``
``core_rst_n``            in     async  core reset, active low
``cfg_rst_n``             in     async  configuration reset, active low
``link{i}_valid``         in     core   word valid on link i (i = 0 to 3)
``link{i}_first``         in     core   first word of an event, read only with valid
``link{i}_data[127:0]``   in     core   eight bins, bin j in bits 16 j + 15 to 16 j
``seed_valid[1:0]``       out    core   record slots in use, slot 0 fills first
``seed_data[57:0]``       out    core   record i in bits 29 i + 28 to 29 i
``seed_last``             out    core   end of one event's seeds
``reg_req``               in     cfg    register request, four-phase
``reg_write``             in     cfg    1 for a write
``reg_addr[15:0]``        in     cfg    word address
``reg_wdata[31:0]``       in     cfg    write data
``reg_ack``               out    cfg    register acknowledge, four-phase
``reg_rdata[31:0]``       out    cfg    read data, valid while ``reg_ack`` is high
``scan_en``               in     core   scan shift enable, 0 in functional mode
``scan_in[7:0]``          in            scan chain inputs (chains 0 to 6 on ``core_clk``, 7 on ``cfg_clk``)
``scan_out[7:0]``         out           scan chain outputs
========================  =====  =====  ===========================================================

A seed record is ``{energy[15:0], phi[6:0], row[5:0]}`` with the row in the low bits. Every output is driven by a register.

Links
-----

Each link is a valid-only stream. A word with ``link{i}_first`` high opens an event on that link, and the link's event closes after its 432nd valid word. Links may be skewed and may pause independently.

Rules, applied to the valid words sampled at one edge:

1. A first word on a link with no open event opens one.
2. A first word on a link whose event is open (fewer than 432 words delivered) drops the event.
3. A word without the first marker on a link with no open event is a stray word. It is discarded and counted.
4. Let u be the number of words, strays excluded, that a link has delivered since the last drop or core reset. The open event is dropped when, after any edge, the counts u of the four links differ by four or more. The counts run on across event boundaries, so a link that has started the next event still counts against one that is finishing the last. A first word kept at the edge of a drop counts in its link's u.
5. Merged word k is the bin-by-bin sum of word k of the four links, saturated at 65535.

A drop closes every link and discards every word that is not yet merged, including words of a following event that a leading link has already started. That following event is not counted by the drop. A first word sampled at the edge of the drop is kept and opens the next event on its link, so the rest of the dropped event's words on the other links arrive as stray words. Words sampled at the edge of the drop, other than first words, are discarded too. An event whose word 431 was sampled on all four links before that edge is complete and is kept. Words sampled while the core is in reset are ignored and not counted.

An event is complete when its 432nd merged word is written, and it goes to the reader at once.

Store schedule
--------------

The store holds two buffers. The schedule below fixes when each word is read, which is what the seed latency is measured from.

- Let t_k be the edge at which the last of the four links' word k is sampled. Merged word k is written at edge W_k = t_k + 4.
- An event is read in E beats from its read start R_0, beat b at edge R_0 + b. Beat b covers row floor(b / B) and lane cycle c = b mod B, which is bins L c to L c + L - 1 of that row.
- Word k is read at edge R_0 + g(k). At eight lanes g(k) = k. At six lanes g(k) = 4 floor(k / 3) + (k mod 3), so three reads are followed by a beat without one, and a row of 12 words takes its 16 beats.
- A buffer is free from the edge after the read of its word 431, R_0 + g(431) + 1 (R_0 + 432 at eight lanes, R_0 + 575 at six). A dropped event's buffer is free for the word 0 of any later event. Word 0 of an event takes a free buffer at W_0. With no free buffer, the event is an overrun: it is dropped and counted, and its later words are discarded.
- The read start of a processed event is R_0 = max(W_431 + 1, R_0' + E + d), where R_0' is the read start of the previous processed event and d is the number of dropped-event markers before it in event order that are still unsent at R_0' + E (see the seed port). Events are read in the order in which they completed.

Events at the full rate, with first words E edges apart on every link, are read back to back and none is lost. At eight lanes a dropped event's marker can hold the next read start by one edge (the term d), and events that then follow at the full rate never make that edge up, so the third of them is an overrun. At six lanes the links deliver an event in 432 edges while its read takes 576, so at the full rate a buffer has been free for 145 edges when the next word 0 takes it. Reads at the full rate never make up a held edge at six lanes either, so these 145 edges are shared by every held read start and are not renewed for each one. An event is an overrun once the read start of the event two before it has been held by more than 145 edges in total. With one dropped event between each pair of events of a full-rate train, each read start is held one edge more than the last, and the 149th event is the first overrun. Events closer than E back the reads up instead, and with first words 432 edges apart the third event is an overrun.

Seed port
---------

Seed records
~~~~~~~~~~~~

For each processed event, every bin that is a maximum and at least the threshold of its row gives one seed record (row, phi, energy). The energy is the r/z-smoothed value of the bin. Up to two records leave per edge. ``seed_valid`` is ``2'b00``, ``2'b01`` or ``2'b11`` while records flow, with slot 0 filling first, and when two leave in one edge, slot 0 carries the earlier.

The maxima of one event enter a twelve-record queue in the order of the step that decides them, then by row, then by phi. Step s of an event is its beat s. Peak row r is decided during the read of histogram row min(r + 2, 35), in step B min(r + 2, 35) + floor(phi / L). Rows 33 to 35 therefore interleave. In each step, up to two records leave the queue first, and then the step's maxima enter in order while there is room. A maximum that finds the queue full is dropped and counted.

``seed_last`` is high in exactly one edge for each event, processed or dropped, within the marker limit below, and the events' markers leave in the order in which the events were opened. For a processed event it is high in the first edge, from the event's last step (E - 1) on, after which the queue holds none of the event's records. It comes with the records that leave in that edge, or alone (``seed_valid`` = ``2'b00``) when none leave then, as for an event without seeds. For a dropped event it is high alone. A dropped event's marker is sent after the markers and seeds of all earlier events and before any seed of a later one. A dropped event's ``seed_last`` comes at most 15 edges after the latest of the edge at which DROPPED counts the drop, the end (R_0 + E) of a read under way at that edge, and the previous event's ``seed_last``. The reader holds the next read start until the markers of dropped events that precede it in event order have been sent, one per edge (the term d above).

The store keeps at most 255 markers that are not yet due, which are those of events dropped since the last complete event while the reader is busy. Further drops in that time are counted in DROPPED but give no ``seed_last``, so the consumer's event count falls behind by their number and the difference shows only in DROPPED. It takes more than 255 drops during one read, for example first words on link 0 in 300 edges in a row, which drop 299 events, 44 of them without a marker. A wider count would only move the limit, because the reader sends no marker during a read and the links cannot be held off.

Latency
~~~~~~~

A record must leave within 22 edges of the read of the last histogram word that it depends on. A seed at row r and phi p depends on word k = 12 min(r + 2, 35) + floor(min(p + 7, 95) / 8), read at edge R_0 + g(k). The latency is the number of edges from that read to the edge that loads the record into the seed output registers. The rule is the same at both lane counts.

Restart marker
~~~~~~~~~~~~~~

In the first edge after a core reset ends (edge a + 2 below), the seed port shows ``seed_valid`` = ``2'b10``, ``seed_last`` = 0 and ``seed_data`` = 0. That code occurs at no other time. The consumer discards any open event on it and restarts its event count, because events in flight at the reset are lost without their own markers.

Smoothing and search
--------------------

All arithmetic is exact and unsigned. For one row with width w = WIDTH[row] and N = NORM[w]:

- The phi sum keeps six fractional bits: S(p) = sum over k from -w to w of x(p + k) * 2^(6 - \|k\|), with x outside 0 to 95 taken as 0. S fits in 24 bits.
- The phi-smoothed bin is f(p) = min(65535, (S(p) * N + 2^16) >> 17).
- The r/z-smoothed bin is g(r, p) = (f(r - 1, p) + 2 f(r, p) + f(r + 1, p) + 2) >> 2, with rows outside 0 to 35 taken as 0.
- Bin (r, p) is a maximum when g(r, p) is strictly greater than its neighbours earlier in row-then-phi order, (r - 1, p - 1), (r - 1, p), (r - 1, p + 1) and (r, p - 1), at least equal to the four later ones, (r, p + 1), (r + 1, p - 1), (r + 1, p) and (r + 1, p + 1), and at least THRESHOLD[r]. Neighbours outside the histogram count as 0.

Registers
---------

Protocol
~~~~~~~~

The port is four-phase on ``cfg_clk``. The controller holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. The block raises ``reg_ack`` once the access is done, with ``reg_rdata`` valid on a read. The controller then lowers ``reg_req``, and the block lowers ``reg_ack`` just after the second ``cfg_clk`` edge that samples ``reg_req`` low. A new request may be raised after ``reg_ack`` is low. On a write, ``reg_rdata`` returns the register's content after the write.

The access is carried out in the core domain. When it is not held back or repeated, ``reg_ack`` rises just after the sixth ``cfg_clk`` edge that follows the first edge sampling ``reg_req`` high, or one edge later where an edge falls in a synchronizer's setup window. When the access is held back or waits for the reset flag, ``reg_ack`` rises just after the fifth ``cfg_clk`` edge that follows ``core_clk`` edge A + 1, where A is the edge at which the core carries out the access, or one edge later where an edge falls in a synchronizer's setup window.

Map
~~~

=================  ============  ====  ================================================  ===============
Address            Name          Bits  Content                                           Reset
=================  ============  ====  ================================================  ===============
0x0000 to 0x0023   WIDTH[r]      2:0   phi kernel half-width of row r, 0 to 6            2
0x0040 to 0x0046   NORM[w]       11:0  normalization for width w, 11 fractional bits     see below
0x0080 to 0x00A3   THRESHOLD[r]  15:0  seed threshold of row r                           256
0x0100             EVENTS        15:0  processed events, saturating, write clears        0
0x0101             DROPPED       15:0  dropped events, saturating, write clears          0
0x0102             STRAY         15:0  stray words, saturating, write clears             0
0x0103             SEEDS_LOST    15:0  maxima dropped at a full queue, write clears      0
0x0104             CONFIG        3:0   lane count L, read only                           L
=================  ============  ====  ================================================  ===============

A table write sets only the bits of its field, and a WIDTH field of 7 is stored as 6. The reset values of NORM give unity gain, round(2^17 / sum of weights): 2048, 1024, 819, 745, 712, 697 and 690 for widths 0 to 6. Unused bits read 0. Reads of unmapped addresses return 0, and writes to them or to CONFIG are ignored. The four counters saturate at 65535. A write to a counter clears it, whatever the write data, and a core reset clears all four. Every request is acknowledged.

Table commit
~~~~~~~~~~~~

Table writes land in a staging copy, which reads return. Each event is smoothed and searched with the staging values as they stood at its read start R_0. From R_0 to R_0 + 40 the core holds back every request and its acknowledge, and carries it out at R_0 + 41. A write whose acknowledge rises before R_0 always applies to the event. Because the crossing takes several ``cfg_clk`` edges, a write in progress near R_0 applies either to that event or to the next one, and every stage of the event uses the same values.

Counter clear
~~~~~~~~~~~~~

A write to EVENTS, DROPPED, STRAY or SEEDS_LOST clears that counter at the core-side access, the edge at which the core carries out the request. An access that is not held back is carried out at the fifth ``core_clk`` edge after the second ``cfg_clk`` edge that samples ``reg_req`` high. This is exact when no ``core_clk`` edge falls in the setup window of the request synchronizer, and otherwise the access can come one ``core_clk`` edge later. The core loads the read-data register in the edge after the access, from the cleared counter, so ``reg_rdata`` is 0 on every counter write.

A counter holds, after edge A, the counts of every edge up to A. A read whose access is at edge A returns that value, and after a clear at edge A the counter holds only counts of later edges. The counts reach their counters at these edges:

==============  ==================================================  ==================
Counter         Cause                                               Counted at edge
==============  ==================================================  ==================
EVENTS          read start of a processed event                     R_0
DROPPED         drop by the framing rules, on words sampled at t    t + 3
DROPPED         overrun                                             W_431 + 1
STRAY           stray words sampled at t                            t + 2
SEEDS_LOST      maxima lost in step s of an event                   R_0 + s + 13
==============  ==================================================  ==================

Here W_431 is the edge at which the overrun event's word 431 would have been written. An overrun event that the framing rules then drop is counted once, at t + 3. The following cases have a fixed outcome:

- A clear takes precedence over a count in the same edge, and that edge's count is lost. No access is carried out at a read start, so a clear of EVENTS never meets its own count. DROPPED, STRAY and SEEDS_LOST can count in the edge of their clear.
- Counts that reach a counter between a read's access and a later clear's access are in neither result. A controller that needs every count reads without clearing and takes the difference of successive reads, and clears only to leave saturation.
- A saturated counter clears to 0 like any other and counts again from the next edge.
- A clear whose access would fall between R_0 and R_0 + 40 is held back with every other request and made at R_0 + 41. It therefore also clears the count of the event read from R_0 and whatever the other counters gathered up to R_0 + 41.
- The core takes no request until its reset flag drops after a core reset, so a clear that is pending across the reset, or whose access would otherwise fall before a + 45, is carried out at edge a + 45 (see Resets for edge a). The counter then loses what it gathered from a + 2 to a + 45. A clear whose core-side acknowledge was raised just before a core reset is repeated and carried out at a + 45 as well. If the reset counts as following the access (see Core reset), the clear is not repeated and the counter keeps its counts from a + 2.
- A clear that is the first access after a configuration reset follows the normal timing, delayed by as many edges as its ``reg_ack`` (see Configuration reset).
- A configuration reset abandons a clear on its side, and ``reg_ack`` does not rise for it. The counter is cleared if the access is carried out (see Configuration reset, with the access of a held-back clear at R_0 + 41) and is unchanged otherwise. The port does not tell the two apart, so a controller that must be sure writes the counter again after the reset.

Release 1.1 ignored writes to the counters, which cleared only on a core reset.

Resets
------

Each reset input is asynchronous and goes through a two-flop synchronizer on its own clock, which samples it like data. The domain is held in reset from the third edge after the reset input falls and runs normally at the two edges before. Let edge a be the first edge of the clock after the reset input rises. Edge a + 1 is the last edge at which the domain is held in reset, and the domain accepts a transfer from edge a + 2 on. A reset input pulse must be longer than one period of its own clock by at least the setup and hold time of the synchronizer's first stage. A pulse shorter than two periods can give the domain a single reset edge, edge a + 1.

Core reset
~~~~~~~~~~

A core reset empties both buffers, clears the pipeline, the seed queue, the counters and the pending drop markers, and restores the table defaults. Link words are ignored during it, so a link word is accepted from edge a + 2. While the core is held in reset, the seed port shows ``seed_valid`` = ``2'b00``, ``seed_last`` = 0 and ``seed_data`` = 0, and it shows the restart marker at edge a + 2.

A register request that is pending across a core reset is carried out after the reset ends, and ``reg_ack`` does not rise before. A request whose core-side acknowledge was raised just before a core reset is repeated after the reset, and ``reg_ack`` rises only after the repeat. A core reset that begins after ``reg_ack`` has risen follows the access, so a table write is then lost to the reset defaults. The configuration side learns of a core reset through a synchronizer, so a reset that begins less than 21 ns before ``reg_ack`` rises also counts as following the access. The access is repeated when the reset begins more than 24 ns before ``reg_ack`` would rise, and either outcome can occur between the two.

Configuration reset
~~~~~~~~~~~~~~~~~~~

A configuration reset lowers ``reg_ack`` and abandons the request on its side. The port takes a request only at an edge that samples ``reg_req`` high for the second time in a row or later, so a request that falls before such an edge is never carried out. It raises ``reg_ack`` for a request only if every edge since it took the request has sampled ``reg_req`` high, so no acknowledge rises for an abandoned request, whenever the controller raises its next one. A request raised while ``cfg_rst_n`` is still low waits, is taken once the reset has ended, and is acknowledged after its own access. Of the requests taken, one whose access would come more than 32 ns after the configuration reset begins is cancelled, one whose access comes less than 20 ns after it is carried out, and between the two either can happen. After the reset, the port takes a new request only once any acknowledge still returning from the core has cleared, which delays that request's ``reg_ack`` by at most one ``cfg_clk`` edge, or two where an edge falls in a synchronizer's setup window. The read-data register has no reset and keeps its last value. Address and write data are held unchanged for one ``cfg_clk`` cycle after the internal request falls, so the core never samples them while they change.

Scan
----

``scan_en`` selects shift. There are seven chains on ``core_clk`` (``scan_in[0]`` to ``scan_in[6]``) and one on ``cfg_clk`` (``scan_in[7]``). Chains are stitched in the layout, and ``scan_out`` is held low in the RTL.

Order and conflicts
-------------------

- Links: skew up to three words is absorbed, and four or more drops the event (rule 4). Flags are read only on valid words.
- Table writes and events: see Table commit. A write that lands on the same address as an earlier one simply replaces it.
- Register reads of counters return the count at the core-side access. A counter that saturates stays at 65535 until it is cleared by a write or a core reset.
- Counter clear against a count, the hold-back window and the two resets: see Counter clear.
- Overrun and hand-over are decided at the store's write port only, in the edge of word 0.
- Core reset against a register request: see Core reset.
