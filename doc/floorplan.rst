Albion-HSU floorplan
====================

Albion-HSU is placed as one flat ASAP7 macro with an L-shaped outline. The north-east corner of its bounding box belongs to the cluster builder, which takes our seeds over the inner edge of the L. The floorplan follows the data flow: links enter on the west edge, the merged words run east along the south strip to the store in the south-east arm, the store read bus comes back north-west into the foot of the lane array, and the phi and r/z line buffers stand on either side of the array so that no 256-bit bus turns a corner. The flow scripts in ``flow/`` build everything below from the synthesized netlist by query, and ``scripts/check_floorplan.py`` holds the placed database to it.

Outline
-------

The bounding box is W by H with W = 1.6 H. The notch is the north-east 0.4 W by 0.4 H, so the L has 0.84 W H. We size the L so that standard cells, taps and macros fill 53% of it. OpenROAD keeps the die rectangular, so the notch is closed by a hard placement blockage and by an obstruction on every routing and cut layer, and no row, pin or supply strap enters it.

The figures below are the floorplan database's, from the synthesis of 50,728 cells at six lanes with the sum register in each lane. Areas are the cells' LEF outlines.

==========================================  ===========
Item                                        Area (um2)
==========================================  ===========
standard cells after synthesis and ties     4,447.1
9,326 scan flops after the swap             3,399.3
5,686 taps and endcaps                      165.8
four ``fakeram_256x128``                    5,617.9
six ``fakeram7_64x256``                     9,336.6
total                                       22,966.8
==========================================  ===========

At 53% this needs an L of 43,334 um2. The core sits 1.08 um (four rows, twenty sites) inside the die, so the core's L is (W - 2.16)(H - 2.16) less the notch's part of the core. The box is 290.412 um by 181.44 um (5,378 sites by 672 rows), which is the frozen outline:

==========================  ==============  ==============
Figure                      L               box
==========================  ==============  ==============
die area                    44,256.1 um2    52,692.4 um2
core area                   43,444.3 um2    51,677.8 um2
start utilization           52.9%           44.4%
==========================  ==============  ==============

The L holds about 58 um2 of cells more than the start, a little over 150 scan flops. The outline was first taken one row lower, 290.412 um by 181.17 um, where the tops of the line-buffer stacks left a strip 0.47 um high below the core's north edge. pdngen could not put an M5 strap into it to reach the rails there (PDN-0179), so the box grew by one row, which widens that strip to 0.8 um.

The notch starts at x = 174.258 um and y = 108.81 um, which is 0.6 W and 0.6 H rounded to the site and row grid, and reaches the die's corner. The row just below the notch also ends at the notch's x, because its top rail would lie half in the notch and the obstruction cuts it away there. Sign-off reports utilization over the box, so the floorplan check reports both figures and holds only the L figure.

At eight lanes the same rule gave a box of 296.352 um by 185.22 um for 23,916 um2 (runs/floorplan_sizing.rst), sized before the sum register. The lane count is chosen in runs/lane_count.rst.

Macros
------

Every macro is found by its master and its instance name, placed on the site and row grid and locked before taps and rows are cut. Their pins lie on one vertical edge on M4 (the west edge in R0), so the orientation decides which way they face.

==========================  ====================  ==================  ===========  ================
Instances                   Master                Lower-left (um)     Orientation  Pins face
==========================  ====================  ==================  ===========  ================
store SRAM 0                ``fakeram_256x128``   190.404, 2.16       MY           east, channel A
store SRAM 1                ``fakeram_256x128``   222.156, 2.16       R0           west, channel A
store SRAM 2                ``fakeram_256x128``   240.84, 2.16        MY           east, channel B
store SRAM 3                ``fakeram_256x128``   272.592, 2.16       R0           west, channel B
``u_rz`` line buffers       ``fakeram7_64x256``   16.038, y = 131.76  MY           east, lane array
                                                  82.08 and 32.4
``u_peak`` line buffers     ``fakeram7_64x256``   140.994, same y     R0           west, lane array
==========================  ====================  ==================  ===========  ================

- The store SRAMs stand as two facing pairs flush with the south and east edges of the arm. Buffer b is SRAMs 2b and 2b + 1, and each buffer faces its own 15 um channel, where its write port and read selection are placed. SRAMs 1 and 2 stand back to back with a 2 um gap.
- The three phi line buffers (those of ``u_rz``, buffer 0 at the top) stack from the north edge at x = 16 um, leaving a 15 um merge strip on the west edge for the link registers and alignment FIFOs. The three r/z line buffers (those of ``u_peak``) stack from the north edge against the inner edge of the notch. Stacked macros are 2.88 um apart.
- Every SRAM pin must lie on an M4 track. The pins sit 12 nm above a multiple of 48 nm from the macro's origin and the tracks run at 12 nm + 48 nm k, so each macro's origin is moved by whole rows, up for the store and down for the stacks, to a multiple of 48 nm. Eight rows repeat that phase, so the move is at most 1.89 um. With the pins off the tracks, detailed routing found no access at a store SRAM's edge (runs/route_first.rst). The positions in the table above are after this move.
- Every macro has a 1 um keep-out in which rows are cut. The stacks stand flush with the north edge and the store with the south and east edges, so no sliver of rows is left there. The merge strip, the store channels and the strip between the ``u_peak`` stack and store SRAM 0 leave rows shorter than 14 um, listed below. The tap pass ends every row with an endcap, and the kit's endcap is its tap cell, so each short row holds a tap cell at both ends and none between. No row of the six-lane floorplan is without a tap cell.
- Each 2.88 um gap between stacked line buffers keeps two rows clear of the keep-outs (y = 130.14 and 130.41 um, and y = 80.46 and 80.73 um). They run unbroken from the west edge of the core across the lane array and the ``u_peak`` stack, to the notch or to store SRAM 0, and get taps like any long row.

==========================================  =============  ============  ======
Strip                                       Start x        Row length    Rows
==========================================  =============  ============  ======
merge strip, west of the ``u_rz`` stack     1.080 um       13.932 um     545
between ``u_peak`` and store SRAM 0         174.582 um     13.608 um     205
store channel A                             206.982 um     12.960 um     319
store channel B                             257.418 um     12.960 um     319
==========================================  =============  ============  ======

Lane array
----------

The lane array fills the space between the two stacks, from their foot (y = 32.4 um) to 2 um below the north edge of the core, with a 2 um margin to each stack. That leaves 87.7 um for six columns, a pitch of 14.62 um. Lane 0 is the west column. The 31 um strip under the stacks and the array holds the register block, the store bus and the write bus to the store.

``flow/slices.tcl`` places, before global placement, the registers of each lane in its column, in this order from south to north:

=====================  ============================================================  ==========
Group                  Registers                                                     Per lane
=====================  ============================================================  ==========
window                 ``u_lanes.column[l].u_lane.window_q``                         32
lane pipeline          ``mask_q``, ``stage1_q``, ``stage2_q``, ``sum_q`` and          263 to 265
                       ``booth_*_q``, ``stage3_q``, ``stage4_q`` of
                       ``u_lanes.column[l].u_lane``
phi line-buffer read   ``u_rz.lines.column[l].line_read_q``, ``line_ahead_q``        64
r/z line-buffer read   ``u_peak.lines.column[l].line_read_q``, ``line_ahead_q``      64
=====================  ============================================================  ==========

The six-lane floorplan places 2,544 of these registers in six columns of 14.62 um. At six lanes tap 0 of lane 0 reads bin 6 c - 6, from the lane cycle before, so every lane keeps both window words. At eight lanes lanes 0 and 1 read no bin of the lane cycle before and lose their second window word, which gave 2,996 registers before the sum register. The sum register adds 45 synthesized flops to each lane, so about 3,356 at eight lanes, a figure from the netlist's counts that no eight-lane floorplan has placed. Yosys names a register after the port that it drives, so in the netlist ``stage4_q`` is ``phi_bin``, ``stage1_q[3]`` is ``level4`` and ``line_read_q`` is the ``near_data`` and ``far_data`` outputs of ``hsu_line_buffers``, whose bit b belongs to lane b / 16. The script knows both names of each.

Column l of a line-buffer read register holds bits 32 l to 32 l + 31 of the 256-bit word, which are lane l's two bins. Within a group the registers go in name and bit order. The registers of one lane are spread evenly over the rows of the column at its centre, one to a row at most, and a register whose site holds a tap moves sideways to the nearest free site. They are placed FIRM on legal sites and written to ``sliced_registers.csv`` beside the database, which the floorplan check compares with the placed design. Every register of a lane must fall in a group, so a new register in ``hsu_lane`` stops the script until it is given a place.

Pins
----

The flow draws every pin with odb on a track of its layer, fully inside the die.

===================================================  =====================  =======  ===============================================
Ports                                                Side                   Layer    Order
===================================================  =====================  =======  ===============================================
``link{0..3}_valid``, ``_first``, ``_data[127:0]``   west                   M4       link 0 in the northern quarter, then 1, 2, 3
``seed_valid``, ``seed_data``, ``seed_last``         notch, x = 174.258 um  M6       south to north, from 4 um above the notch
scan, resets, clocks, register port                  south                  M5       west to east from 0.12 W to 0.55 W
===================================================  =====================  =======  ===============================================

The seed pins stand on the inner vertical edge, which lies inside the rectangular die, and end on the notch's x, so they stay inside the L. They are spread from 4 um above the notch's foot (y = 112.81 um) to 4 um below the core's north edge. The r/z line buffers behind that edge fill M1 to M4, so the seed pins and their wires use M6 over the stack. The south pins, from west to east, are ``scan_in``, ``scan_en``, ``core_rst_n``, ``core_clk``, ``cfg_clk``, ``cfg_rst_n``, the register port and ``scan_out``, under the lane array and the register block. Signals use M1 to M7 only.

Power grid
----------

==========  =========  ==========  ==========  ==============================================
Layer       Direction  Width (um)  Pitch (um)  Use
==========  =========  ==========  ==========  ==============================================
M1, M2      H          0.018       0.54        rails on every row
M5          V          0.12        10.8        straps, twice the kit's pitch, and edge pairs
M6          H          0.288       10.8        straps, and one pair along the north edge
M7          V          0.544       10.8        sparse straps joining M6 and M8
M8          H          1.6         10.8        mesh
M9          V          1.6         10.8        mesh, the block's supply pins
==========  =========  ==========  ==========  ==============================================

M5 and M6 first had the kit's pitch of 5.4 um. Each M5 strap drops a via stack through M3 and M4 to every rail of its net, and at twice the pitch the first detailed-routing pass left 7% fewer violations (runs/detailed_route.rst), while the mesh above still carries the current. M6 and M8 both run horizontally, so the M7 straps are what joins them. The V6 arrays between M6 and M7 use a cut pitch of 0.078 um and the V8 arrays between M8 and M9 one of 0.114 um, because pdngen's default arrays break the spacing rules there. Every SRAM has its own grid: M5 straps at 2.7 um over the macro take its M4 rails up to M6 and M7. pdngen keeps every strap out of the notch's obstructions.

The two rows between the top line buffers' halo and the core's north edge lie above the last regular M6 strap, so one extra M6 pair runs along the north edge and joins their M5 stubs to M7. Without it those rails were fed from one M5 strap 43 um west of the notch, and the static drop beside the notch was 4.61% (runs/ir_grid.rst). Where the regular M5 straps leave the rails hanging almost a pitch past a macro's halo or the notch, an M5 pair stands 3 um beyond it, except on a macro's pin edge, whose escapes fill M3 and M4. On this floorplan that gives pairs at x = 171.0, 178.3 and 242.9 um. M8 and M9 carry no signals and have the M7 pitch, and each M9 strap is a supply pin (27 a net). The flow's own drop analysis needs a resistance on M8 and M9, which the platform leaves at zero, so the reporting stages set them to the extraction rules' values.

Scan
----

``scan_replace`` fails on ASAP7, so ``flow/scan_swap.tcl`` replaces every ``DFFHQNx1`` to ``x3`` after the floorplan with the ``SDFHx1`` to ``x3`` of the same threshold, under the same name. Both have only QN, with QN = !D while SE is low, so the function is unchanged and the chains will invert. SE goes to ``scan_en``, and SI is tied to the flop's own QN until the chains are stitched by location after global placement. Synthesis never uses ``DFFHQx4``, which has no scan twin. A register with no scan twin stops the flow. The swap recreates every flop, so the crossing exceptions of the SDC lose the flops that they name in that session. The flow removes them there, and placement and the later stages read the committed SDC instead of the one that the floorplan stage writes.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed database. It prints the utilization of the L and of the box, at the start and after placement, and fails on a starting figure over 53%, on anything in the notch (cell, row, pin, strap or wire), on a cell inside a macro's keep-out, on a macro whose pins face another macro or the edge of the core, on a pin on the wrong side or a link out of order, on a sliced register off its scripted site or out of its column order, on a flop that is not a scan flop, and on a signal pin or wire above M7. ``make check-floorplan-fails`` shows it failing on a copy of the database with one sliced register moved by ten sites, and on a missing database.

``make ci-flow`` runs the flow through global placement and then ``flow/ci_checks.tcl`` on that database in the functional mode. It fails on a name in the SDC that matches nothing, on an unconstrained endpoint (the reset synchronizers' first stages, bounded by ``set_max_delay`` from their pins, aside), on a macro that is not locked, off the grid, outside the core, in the notch or overlapping another, and on a supply pin off its net or a supply grid that is not in one piece.
