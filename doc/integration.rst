Albion-HSU integration
======================

Albion-HSU is one flat ASAP7 hard macro with an L-shaped outline. The chip places three instances, one for each endcap sector, and puts a cluster builder in the notch of each, where it takes the seed port over the inner edge of the L. Every instance is the same layout and uses the same views. This note gives what the chip needs from the block and what the block assumes of the chip.

One run gives the figures below: the release run of runs/signoff_ack_mend.rst, at commit 1a24c51. The views, the pin coordinates and the clock insertion delays come from ``make views`` on its final database (the views run), and the timing, drop and power figures from its whole sign-off (the sign-off run). Figures that involve the SRAM macros rest on their abstract, typical-only views and are estimates.

Release 1.4
-----------

Release 1.4 is laid out afresh from RTL whose register port raises ``reg_ack`` only for a request that every edge since it was taken has sampled high (interface note, Configuration reset); release 1.3 held the counter clear and three other reset repairs. Its abstract has the outline of releases 1.1 to 1.3 and the same pins, on the same layers, in the same places and order, and its chain file has the same eight scan chains with the same clocks. Chain 7 has one flop more (62), the port's new register. The clocks and port budgets are unchanged, because the constraints are those of release 1.1. Every view differs from release 1.3's, because the layout is new.

Outline
-------

The bounding box is the frozen outline of the floorplan note. The notch is the north-east corner of the box, and the L is the box without it.

==================================  ================================================
Figure                              Value
==================================  ================================================
bounding box (SIZE)                 290.412 um by 181.44 um, origin at its lower left
notch                               from (174.258, 108.81) um to the box's corner (290.412, 181.44) um
notch size                          116.154 um by 72.63 um
area of the L                       44,256.1 um2
core                                1.08 um inside the die on the outer edges
==================================  ================================================

The abstract describes the L in two ways. An ``OVERLAP`` polygon gives the outline with its six corners, and the obstructions on M1 to M7 cover exactly the L and stop at the notch's edges. The kit's technology LEF defines no ``OVERLAP`` layer, so OpenROAD skips the polygon with the warning ODB-0176 and keeps the rest. The obstructions alone then keep the notch free. Placement checks in OpenROAD see only the bounding box and report a cell in the notch as an overlap, so the notch must be cleared by the chip's own rule.

The block's shapes come close to the notch's edges. Standard cells reach the notch's west edge and end 0.27 um under its south edge. The M1 and M2 rails end 18 nm short of the west edge (x = 174.240 um), and the rails below the notch end 0.261 um under its south edge. The M9 supply straps east of x = 174.258 um stop at y = 107.81 um. No pin, wire, strap or cell of the block lies in the notch.

Pins
----

Every signal pin is a rectangle 0.24 um deep on the die's edge or on the notch's west edge, as wide as its layer's minimum, and centred on a track of its layer. The table gives the interfaces with the centre lines of their first and last pins. The abstract holds every coordinate.

.. list-table::
   :header-rows: 1
   :widths: 14 18 6 40 14 8

   * - Interface
     - Edge
     - Layer
     - Order
     - Span (um)
     - Pitch (um)
   * - link 0
     - west, x = 0
     - M4
     - north to south: ``valid``, ``first``, ``data[0]`` to ``data[127]``
     - y = 178.188 to 134.700
     - 0.336
   * - link 1
     - west, x = 0
     - M4
     - as link 0
     - y = 134.364 to 90.876
     - 0.336
   * - link 2
     - west, x = 0
     - M4
     - as link 0
     - y = 90.540 to 47.052
     - 0.336
   * - link 3
     - west, x = 0
     - M4
     - as link 0
     - y = 46.716 to 3.228
     - 0.336
   * - scan, resets, clocks, register port
     - south, y = 0
     - M5
     - west to east: ``scan_in[0]`` to ``[7]``, ``scan_en``, ``core_rst_n``, ``core_clk``, ``cfg_clk``, ``cfg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[0]`` to ``[15]``, ``reg_wdata[0]`` to ``[31]``, ``reg_ack``, ``reg_rdata[0]`` to ``[31]``, ``scan_out[0]`` to ``[7]``
     - x = 35.436 to 159.132
     - 1.2
   * - seeds
     - notch's west edge, x = 174.258
     - M6
     - south to north: ``seed_valid[0]``, ``[1]``, ``seed_data[0]`` to ``[57]``, ``seed_last``
     - y = 113.360 to 175.824
     - 1.024
   * - supplies
     - over the core
     - M9
     - ``VDD`` and ``VSS``, 14 straps each (see Supplies)
     -
     -

The link pitch is 0.336 um with a few gaps of 0.384 um where the spread meets the track grid. Pin widths are 24 nm on M4 and M5 and 32 nm on M6. The links' wires reach the block on M4 from the west, and the seeds' wires leave on M6 into the notch, because the r/z line buffers behind the notch's west edge fill M1 to M4.

Clocks
------

``core_clk`` (889 ps, 1.125 GHz) clocks the links, the seed port and seven scan chains. ``cfg_clk`` (10 ns) clocks the register port and chain 7. The two are asynchronous, and only the register handshake crosses between them, through two-flop synchronizers. In shift mode both clocks run at 10 ns.

Each clock has its own buffered tree inside the block, and the ten SRAM clock pins are tapped onto the ``core_clk`` tree ahead of the registers that drive them. The insertion delays below are the views run's late arrivals, with extracted parasitics and the SDC's 5% late derate, from the clock pin to each register's clock pin:

===========  =========  ======  =================  =================  =================
Clock        Registers  Figure  SS                 TT                 FF
===========  =========  ======  =================  =================  =================
core_clk     9,257      mean    309.9 ps           239.1 ps           198.5 ps
\                       range   268.4 to 360.7 ps  206.0 to 286.3 ps  170.4 to 244.2 ps
cfg_clk      62         mean    87.0 ps            66.7 ps            55.1 ps
\                       range   85.5 to 88.6 ps    65.6 to 68.3 ps    54.2 to 56.7 ps
SRAM taps    10         range   244.2 to 283.2 ps  183.6 to 213.7 ps  149.3 to 173.6 ps
===========  =========  ======  =================  =================  =================

The chip should balance each instance's clock pin to its neighbours with the mean insertion, because the port budgets count from the mean clock arrival at the block's registers. The timing models already contain the insertion in every arc, with the SDC's derates. They carry no source latency.

At sign-off in the release run, every register on a port path lies within 44.45 ps (5% of the period) of the mean arrival at every corner, and the farthest, ``u_seed_out.seed_data[0]``, lies 32.1 ps from it at SS, 27.9 ps at TT and 25.6 ps at FF. The tree stage moved 9 of these registers to a nearer leaf so that this holds, and the timing ECO moved none. Every SRAM clock leads the earliest register that drives it by 55.5 ps or more at FF after the tree stage's repair (its own report), and the taps are described in runs/clock_tree_sram_taps.rst. The lead is an estimate, since it rests on the SRAMs' typical views.

Port budgets
------------

The budgets are the specification's. Each counts from the mean arrival of its clock at the block's registers, which the views' SDC expresses by the register clock pin nearest that mean (``-reference_pin``). Sign-off drives every input with a ``BUFx4_ASAP7_75t_L`` and loads every output with 10 fF.

==============================  ======  =================  =================  ========
Ports                           Mode    Input delay        Output delay       Clock
==============================  ======  =================  =================  ========
``link*``                       func    0 to 355 ps                           core_clk
``seed*``                       func                       0 to 310 ps        core_clk
``link*``, ``seed*``            shift   0 to 40% (4 ns)    0 to 40% (4 ns)    core_clk
``reg_*``                       both    0 to 5.5 ns        0 to 5.5 ns        cfg_clk
``scan_in``, ``scan_out`` 0-6   both    0 to 40%           0 to 40%           core_clk
``scan_in``, ``scan_out`` 7     both    0 to 40% (4 ns)    0 to 40% (4 ns)    cfg_clk
``scan_en``                     shift   0 to 40% (4 ns)                       both
==============================  ======  =================  =================  ========

What each budget asks of the neighbours:

- A link source must launch its word and bring it to our pin within 355 ps of our mean clock arrival, and must not change it before that arrival. The block keeps the other 534 ps, less 27 ps of setup uncertainty, for the alignment registers.
- The cluster builder must capture a seed output with at most 310 ps of wire and setup after our launch edge, counted from our mean arrival, and its hold time less the shortest wire delay must not exceed 0 ps. Every seed output comes straight from a register.
- The register controller has 5.5 ns of the 10 ns ``cfg_clk`` period on each side. The handshake is four-phase, so the controller holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` steady while ``reg_req`` is high.
- The minimum delay of 0 on every input means that the neighbours' data may change right at our mean clock arrival. The block's own hold margin covers it, so the chip must keep the neighbours' clocks balanced to that arrival.

The budgets hold in the sign-off modes only with the chip's clocks balanced as above. A neighbour clocked later than our mean arrival eats into the input budgets and adds to the output ones, and the reverse for one clocked earlier.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each enters a two-flop synchronizer on its own clock (``u_core_reset`` and ``u_cfg_reset``), which samples it like data. The domain is held in reset from the third edge after the reset input falls and runs normally at the two edges before, and it runs normally again from the third edge after the input rises. A reset pulse must be longer than one period of its own clock by at least the setup and hold time of the synchronizer's first stage, and the two resets need no order. The SDC bounds the path from each reset pin to its first stage to one ``core_clk`` period (889 ps) and has no hold check on it. The chip needs no reset synchronizer of its own for the block, and the reset behaviour at the ports is in the interface note, section Resets.

Scan
----

There are eight chains of SDFH scan flops, stitched by location in the layout. Chains 0 to 6 are clocked by ``core_clk`` and chain 7 by ``cfg_clk``, and ``scan_en`` is common to all of them. SDFH has only an inverting output, so every flop inverts the bit that passes it, and a chain with an odd number of flops delivers the complement of what entered it.

=====  ========  ===============  ================  ======  =========================
Chain  Clock     Input            Output            Flops   At the output
=====  ========  ===============  ================  ======  =========================
0      core_clk  ``scan_in[0]``   ``scan_out[0]``   1,323   inverted
1      core_clk  ``scan_in[1]``   ``scan_out[1]``   1,322   as shifted in
2      core_clk  ``scan_in[2]``   ``scan_out[2]``   1,323   inverted
3      core_clk  ``scan_in[3]``   ``scan_out[3]``   1,322   as shifted in
4      core_clk  ``scan_in[4]``   ``scan_out[4]``   1,323   inverted
5      core_clk  ``scan_in[5]``   ``scan_out[5]``   1,322   as shifted in
6      core_clk  ``scan_in[6]``   ``scan_out[6]``   1,322   as shifted in
7      cfg_clk   ``scan_in[7]``   ``scan_out[7]``   62      as shifted in
=====  ========  ===============  ================  ======  =========================

A bit shifted in at edge k leaves after edge k + length - 1. The chain lengths are from the flow's chain order, and the scan shift simulation of the final netlist passes every chain (runs/signoff_ack_mend.rst).

The chains shift at 100 MHz, with both clocks at 10 ns. In functional operation ``scan_en`` must be held low, and the functional SDC holds it at 0 by case analysis.

``scan_en`` is timed in sign-off's shift mode, at the shift clock, with 40% of the 10 ns period as its input budget on both clocks, and the clock gates' test enables are timed with it. Each clock's budget applies to its own domain's pins: the paths from one clock's budget to the other domain are false paths, since the budget counts from that clock's mean arrival. The flow repairs it against a 10 ns bound (``set_max_delay`` from the pin) in place of a false path, and keeps its hold check with a minimum input delay of 0. The chip must therefore change ``scan_en`` at least 4 ns before the next shift edge at the block's pin, and not before the edge's hold time has passed.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9, 27 straps each, 1.6 um wide, running north and south over the core from y = 1.071 um to 180.369 um at a pitch of 10.8 um per net, the two nets interleaved. The 11 straps of each net east of the notch's x stop at y = 107.81 um. The chip joins them from above, or with its own M9 where its grid meets them. Inside, an M8 mesh at the same pitch and M7, M6 and M5 straps take the supply down to the rails on M1 and M2.

The block's share of the chip's static drop is 2.5% per rail (the sign-off limit). The sign-off run reads 1.61% on VDD, worst at (209.3, 81.8) um in the channel between the store SRAMs of the south-east arm, and 1.63% on VSS, worst at (139.4, 63.7) um at the east edge of the lane array beside the southern ``u_peak`` line buffer, with each rail fed at its 27 M9 pin shapes as ideal sources. The chip's own drop to those pins adds to it. These are estimates, because they rest on the SRAMs' abstract views and the limits' fixed SRAM power.

Power
-----

The sign-off run estimates 84.3 mW for one instance at TT on the bench's workload run. Three instances need about 253 mW at TT on that workload. These are estimates, since the SRAM figures come from their abstract views.

Three instances
---------------

- The block is signed off in R0, with the notch at the north-east. Mirrored about its vertical axis (MY) it keeps every pin on a track if its lower-left corner sits 12 nm above a multiple of 48 nm in x, because the south pins on M5 then move by the width, 290.412 um. The abstract allows this mirror (``SYMMETRY Y``).
- MX and R180 are not allowed. The west and seed pins would need a y offset of 24 nm modulo 48 nm for M4 and 32 nm modulo 64 nm for M6, and no offset gives both.
- In R0 the pins stay on the chip's tracks when the lower-left corner sits on a multiple of 48 nm in x and of 192 nm in y, with the chip's track grids laid out from the same origin as the block's.
- The cluster builder goes in the notch, at most 116.154 um by 72.63 um, and may abut the notch's edges. Its own shapes must keep their layers' spacing from the edges, since the block's cells and rails come close to them. Its seed inputs face the seed pins on M6 at x = 174.258 um.
- Each instance needs routing room in front of its west edge for 520 link wires on M4 and in front of its south edge for 104 wires on M5.
- The clock pins of the three instances should be balanced to each other and to their neighbours with the mean insertion of the Clocks section. The three instances share the same views.

Sliced-register placement
-------------------------

The window, lane pipeline and line-buffer read registers are placed before global placement by ``flow/slices.tcl``, one column per lane in phi order, each column's registers south to north in the order of the lane pipeline and, within a bus, bit by bit. The floorplan stage runs it after the supply grid. ``make slices`` runs the same script as a step of its own (``flow/slices_step.tcl``):

- Input ``SLICES_ODB``: a floorplanned database with the die, rows, macros and tap cells placed and the sliced registers not placed. By default it is the floorplan stage's database after the tap cells (``2_3_floorplan_tapcell.odb``, from ``make floorplan``). The script takes the lane count from the netlist, the array's span from the two line-buffer stacks and the notch, and needs nothing else.
- Output in ``SLICES_OUT`` (``build/slices`` by default): ``sliced_registers.csv``, one row per register with its lane, its site (x and y in database units) and its orientation, and ``sliced.odb`` with the registers placed and FIRM.
- ``make slices-check`` compares that site list with the one that the floorplan stage wrote, byte for byte.

In the release run the floorplan stage placed 2,544 registers in six columns of 14.62 um, and the floorplan check passed on the final database. ``make slices-check`` on that run's floorplan database placed the same 2,544 registers in six columns, and its site list equalled the floorplan stage's. Given the finished floorplan database, whose registers are already placed and FIRM, the step stops with ODB-0359 and ``make`` fails.

``make check-floorplan`` (``scripts/check_floorplan.py``) reads the placed database against the floorplan stage's site list: every listed register must stand on its listed site and orientation and be FIRM or LOCKED, every lane of the netlist must have a column, each lane's registers must run from south to north in the listed order, and each lane's column must lie east of the one before.

Views
-----

``make views`` writes the views from the final database of the current run into ``build/flow/views`` (``VIEWS_DIR`` moves them), and ``make views-check`` reads every one of them back. They are generated by scripts in ``flow/`` and ``scripts/`` and are never committed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``albion_hsu.gds``
     - the final stream, with fill and cells as instances. The ten SRAM cells are empty, as the kit gives them, so the chip's stream must take the SRAM layouts from elsewhere.
   * - ``albion_hsu.lef``
     - the abstract: SIZE of the box, every signal pin with its layer and shape, ``VDD`` and ``VSS`` on M9, M1 to M7 obstructed over the L except at the pins, the M8 mesh as drawn and the ``OVERLAP`` outline of the L. The notch is empty.
   * - ``albion_hsu_SS.lib``, ``albion_hsu_TT.lib``, ``albion_hsu_FF.lib``
     - timing models from ``write_timing_model``, one OpenROAD session a corner, from the functional SDC with ``scan_en`` freed, so that the scan arcs are in them. Every arc through the SRAMs rests on their typical view.
   * - ``albion_hsu.v``
     - the final netlist
   * - ``albion_hsu_pg.v``
     - the final netlist with supply connections (``write_verilog -include_pwr_gnd``)
   * - ``albion_hsu_SS.spef``, ``albion_hsu_TT.spef``, ``albion_hsu_FF.spef``
     - the flow's extraction (OpenRCX with the kit's rules), one copy a corner. The kit has one set of rules, and sign-off reads the same parasitics at every corner.
   * - ``albion_hsu_func.sdc``, ``albion_hsu_shift.sdc``
     - the constraints of each mode, flattened from the committed SDC with the reason above every exception, the budgets referenced to the mean clock arrival, and no driving cell

The models are written from an SDC without ``set_driving_cell``, because ``write_timing_model`` counts the clock port's driver into every arc. They are written one corner to a session, because with several corners loaded the fast model takes the slow corner's clock-to-output, which hides hold misses at the chip.

``make views-check`` fails on a missing view or pin, or on a mismatch between views:

- The abstract is read into OpenROAD with a cell that fills the notch. The check fails on an obstruction or pin in the notch, on obstructions and pins that do not cover the L on M1 to M7 exactly, on a signal pin off the L's edge and on supply pins that are missing or not on M9.
- The netlist, the TT parasitics and each mode's SDC are read into OpenSTA. The check fails on any name that matches nothing, on a driver without parasitics, and on a timing model whose pins differ from the netlist's ports.
- As text, the netlists' ports must equal the abstract's pins, every budgeted input must have setup and hold arcs at its clock and every budgeted output an arc from its clock in each model, each SPEF's ports must equal the netlist's, each SDC exception must have a reason, and the GDS must have ``albion_hsu`` as its top cell and empty SRAM cells. Ports that sign-off allows to be unread or constant (``reg_wdata[31:16]``, ``reg_rdata[31:16]``) need no arc.

``make views-fails`` runs the check on broken copies of the views (a LEF without a pin, an obstruction in the notch, a model without setup arcs, an SDC naming a port that does not exist, a missing SPEF), and passes only if each one fails (``tests/views_fails.sh``).

What was run
~~~~~~~~~~~~

``make views`` and ``make views-check`` ran on the final database of the release run, at commit 1a24c51, and ``make views-fails`` after them. Every check passed, and the check failed on each of the five broken copies with its own message (the SDC copy fails both the text check and OpenSTA).

==============================  ==============================================================================
Check                           Result on the views run
==============================  ==============================================================================
abstract in OpenROAD            685 signal pins on the L's edges, 736 obstruction shapes, VDD and VSS on M9,
                                nothing in the notch, with a dummy cell placed in the notch at (174.258, 108.81)
text                            685 ports in the netlists, the abstract and every model, 1,214 budgeted arcs
                                in each model, SPEF ports equal, GDS top ``albion_hsu`` with empty SRAM cells
OpenSTA, func at TT             no unmatched name, 1,082 drivers without parasitics and none with a load;
                                setup +240.7 ps, hold +15.7 ps
OpenSTA, shift at TT            no unmatched name; setup +734.6 ps, hold +15.7 ps
==============================  ==============================================================================

The 1,082 drivers without parasitics drive nothing: 682 load cells of the clock tree, 384 unused line-buffer outputs and the 16 unread ``reg_wdata`` bits. The slacks are read with the views' SDC, which has no driving cell, so they are not sign-off figures.

Not run: a chip-level placement or route with the abstract, timing of the models at the chip, and a stream merge with real SRAM layouts.
