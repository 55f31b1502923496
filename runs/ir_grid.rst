Supply drop and the grid
========================

The static drop that sign-off reported beside the notch (4.61% on VDD, 2.68% on VSS) came from the two rows between the r/z line buffers' halo and the core's north edge. No M6 strap ran over them, so their rails were fed from x = 131 um only and hung 43 um east to the notch. One M6 pair along the north edge now joins those rows to M7, the M8/M9 mesh has the M7 pitch, and M5 pairs stand 3 um outside the macro edges without pins where the regular straps left the rails hanging. M5 and M6 keep their 10.8 um pitch. With this grid rebuilt on the same final database, sign-off's ir check read 1.75% on VDD and 1.41% on VSS without the edge pairs, and 1.00% and 0.91% with a pair at every edge.

Every figure here is an estimate. The grid was rebuilt over the placement and routing of the clean-checkout run recorded in "Whole sign-off on the routed database", which were made for the old grid, and the SRAMs draw the fixed power of the limits file. The real figure comes from the next full run.

How the figures were made
-------------------------

Each trial took the final database of that run, removed the special wires and pins of VDD and VSS, ran ``flow/pdn.tcl`` and ``pdngen`` on it, and wrote it as ``6_final.odb`` into a scratch work folder, beside links to that run's synthesized netlist and GDS. Only sign-off's ir check was run on it:

.. code-block:: text

   signoff run signoff/albion_hsu.toml --only ir -D work=SCRATCH/flow --out SCRATCH/so_ir_N

The old grid rebuilt this way gives exactly the shapes of the final database, coordinate for coordinate. The unchanged database reproduces the sign-off figures. Power is 84.3 mW in every trial. A check takes about 12 minutes, most of it in the workload simulation.

.. code-block:: text

   fail drop/VDD: 4.6079 % (at most 2.5), 32.3 mV at u_seed_out.seed_data[54]$_SDFF_PN0_ (173.475, 180.09)
   fail drop/VSS: 2.6843 % (at most 2.5), 18.8 mV at u_seed_out.seed_data[54]$_SDFF_PN0_ (173.475, 180.36)
   note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9

Where the drop came from
------------------------

The SRAM ``u_peak.lines.buffer[0]`` ends at y = 178.56 um, and its grid's halo at 179.56. Above it lie the rows from 179.55 to 180.36 um, with a VSS rail at 179.82, a VDD rail at 180.09 and a VSS rail at 180.36. Those rails run from x = 1.08 to the notch at 174.24 um. The core's M5 straps are cut by the halo and reach this strip only as stubs at x = 141.9, 152.7 and 163.5 um. The last regular M6 pair lies at y = 174.4 and 174.8, so the stubs had nothing to join above. pdngen drew 32 nm slivers of M6 at y = 179.97 under the M7 straps, too narrow for a V5 via, and said so 18 times in the floorplan log:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between M5 and M6 at (163.5120, 179.9680) - (163.6320, 180.0000) on VDD

So the current for these rows came down the full M5 strap at x = 131.1 um and ran east along M1 and M2 (70.4 and 46.2 ohm per um, 27.9 in parallel). At x = 135 um the VDD rail carried 29.8 uA east, 11.8 on M1 and 18.0 on M2. The drop along it grew from 3.9 mV at x = 125 to 32.3 mV at the seed output flops beside the notch:

==================  =====  =====  =====  =====  =====  =====
x (um)              125    135    145    155    165    170
==================  =====  =====  =====  =====  =====  =====
VDD, y = 180.09     3.9    11.1   19.0   26.0   31.9   32.3
VSS, y = 180.36     2.0    5.7    9.6    13.6   18.5   18.8
==================  =====  =====  =====  =====  =====  =====

Drop in mV, worst pin in each 5 um.

VDD against VSS
---------------

Both nets are drawn alike, and away from this strip their drop is close: the next worst place, (139.43, 126.1), reads 13.35 mV on VDD and 11.00 mV on VSS. In the strip the VDD rail at 180.09 is shared by both rows, while each VSS rail serves one row, the other side being the halo or the core edge. The VDD rail therefore carried twice the current of each VSS rail (29.8 against 14.9 uA at x = 135 um) over the same 43 um, and its drop rose by 28.4 mV against 16.8 mV.

We compared the two nets' shapes layer by layer. Both have 14 pin shapes on M9, six of which end at y = 107.81 um under the notch. pdngen starts every M8 and M9 pair with VSS. At an offset of 4.0 um and a pitch of 21.6 um, VDD's ninth M8 strap would have been centred at y = 181.08, outside the core, so VDD had 8 M8 straps and VSS 9. The north 20 um of VDD were fed over M7 from the M8 strap at y = 159.5, and the lane array's VDD M7 straps ended at 174.9 where VSS's reached 178.7. This adds a little to VDD in the north band, but the strip's rails set the worst figure.

The M5 and M6 pitch
-------------------

Along the rails of the lane array (x = 60 to 127 um), the drop varies by 0.50 mV on average within one 10.8 um span between M5 straps, 1.1 mV at the 90th percentile and 2.9 mV at most. The drop between two feeds grows with the square of their distance, so the kit's 5.4 um would leave about a quarter of that. Inside the array the wider pitch therefore costs about 0.4 mV on average and 2.2 mV at most (0.3% of the supply).

It costs more at the array's edges. The straps are cut by the SRAM halos, so rails run past the last strap to the macro. Beside the r/z line buffers they end at x = 139.97 um, 8.8 um past the strap at 131.1. That is the worst place once the north strip is fed (12.3 mV on VDD at (139.43, 126.1) in trial 1). Beside the phi line buffers the rails start 5.1 um before the first strap, and east of the r/z line buffers and beside the store SRAMs they hang up to 9.7 um.

The flow's own analysis
-----------------------

The flow's final report (``final_report.tcl`` of ORFS) runs ``analyze_power_grid`` at the slow corner with the supply of ``PWR_NETS_VOLTAGES``, which is 0.63 V for ``CORNER = WC``, and with the flow's vectorless activity. It feeds the same M9 pins, and its M8 and M9 resistances (0.336 and 0.356 ohm a square, set in ``flow/final_layers.tcl``) are a little below sign-off's 0.401.

.. code-block:: text

   Corner           : slow
   Total power      : 1.79e-01 W
   Supply voltage   : 6.30e-01 V
   Worstcase IR drop: 1.50e-01 V
   Percentage drop  : 23.76 %

The band is the power model. We read the slow libraries, the final SDC and SPEF into OpenSTA and took each instance's power as the flow sees it (175.6 mW, against 179 mW in the flow's log), against the power of sign-off's workload (58.3 mW in standard cells, 26.0 mW in the SRAMs):

===============================  ===============  ==============
Lane array, x = 57 to 140 um     flow, uW/um2     sign-off, uW/um2
===============================  ===============  ==============
y = 91 to 121 um (the band)      19.75            1.17
y = 121 to 178 um                5.50             1.35
y = 32 to 91 um                  8.36             1.32
===============================  ===============  ==============

Of the band's 49.2 mW in the flow's estimate, 24.9 mW are in XNOR2x2 cells, 6.2 mW in MAJx2 and 4.8 mW in XOR2x2, the cells of adders. Vectorless propagation gives XOR chains a high toggle rate, and under the workload those cells draw almost nothing. With 17 times the current density and a 0.63 V reference, the flow reads 150 mV (23.8%) where sign-off reads at most 7.6 mV (3.3 mV on average). It is no fault of the grid.

The new grid
------------

============  =========  =====  =========================================================
Layer         Width      Pitch  Change
============  =========  =====  =========================================================
M5            0.12       10.8   seven more pairs, 3 um outside SRAM and notch edges
M6            0.288      10.8   one more pair along the core's north edge (y = 179.82)
M7            0.544      10.8   none
M8            1.6        10.8   was 21.6, offset 2.0 so that both nets reach the north edge
M9            1.6        10.8   was 21.6, 27 pin shapes a net instead of 14
============  =========  =====  =========================================================

Widths and pitches in um.

The north-edge M6 pair is centred on the VSS rail at 179.82 um and ends 12 nm under the core edge. It takes V5 vias from the M5 stubs and V6 arrays from the M7 straps, so the strip's rails are fed every 10.8 um. Without the edge pairs, the rails between the last stub and the notch still hang 10.7 um and read 4.7 mV at the notch (trial 1). The edge pair west of the notch brings that to 1.1 mV.

The edge pairs are found by ``flow/pdn.tcl`` from the placed macros and the notch's blockage. A pair goes 3 um outside an edge (beyond the 1 um halo) when no regular strap lies within 4.5 um of the halo on the rails' side, and never within 1 um of a regular strap. On this floorplan they would land at x = 53.3, 136.7, 171.0, 178.3, 211.2, 242.9 and 268.3 um. Four of those stand 3 um off a macro's pin edge: 53.3 and 136.7 um beside the line buffers, where the first router pass fails most (runs/route_congestion.rst), and 211.2 and 268.3 um beside the store SRAMs. ``flow/pdn.tcl`` leaves out every pair on a pin edge, so three pairs remain, at 171.0, 178.3 and 242.9 um, the first of them west of the notch. The trials below ran with all seven. The 3 um keep their via stacks clear of the SRAM pins, whose escapes on M3 and M4 crowd the first microns. An earlier trial with six pairs only 0.3 um beyond the halo (trial 2) read about the same, so nothing is gained by bringing them closer to the pins.

M8 and M9 carry no signals, so their pitch costs no routing. The denser mesh shortens the M7 runs between M8 straps to 5.4 um and doubles the pin shapes.

Results
-------

=========================  ===================  ===================  ===================  ===================
Trial                      VDD drop             VDD worst at         VSS drop             VSS worst at
=========================  ===================  ===================  ===================  ===================
0, old grid                4.61%, 32.3 mV       (173.48, 180.09)     2.68%, 18.8 mV       (173.48, 180.36)
1, north pair, mesh        1.75%, 12.3 mV       (139.43, 126.09)     1.41%, 9.9 mV        (138.73, 53.46)
2, edge pairs at 0.3 um    1.04%, 7.3 mV        (269.76, 86.13)      0.90%, 6.3 mV        (25.60, 29.70)
3, edge pairs at 3 um      1.00%, 7.0 mV        (61.13, 61.83)       0.91%, 6.3 mV        (25.60, 29.70)
=========================  ===================  ===================  ===================  ===================

Sign-off's ir check, static, fed over all M9 pin shapes, limit 2.5%. Trial 3 had all seven edge pairs, and trial 1 none. ``flow/pdn.tcl`` keeps the three that are off the pin edges, so its drop lies between the two and was not measured by itself. The next whole run gives its figure.

.. figure:: ir_drop_before.png

   Trial 0: drop of the M1 pins, worst in each 1.5 um square, on the old grid. The cross marks the worst pin.

.. figure:: ir_drop_after.png

   Trial 3: the same database with the grid of ``flow/pdn.tcl``, on the same scale.

``flow/drop_map.py`` draws both pictures from the check's ``VDD.voltage.csv`` and ``VSS.voltage.csv``.

Routing resources
-----------------

=============================  ==========  ==========
Figure                         old grid    new grid
=============================  ==========  ==========
M5 area under supply straps    4.3%        4.7%
M6 area under supply straps    6.6%        6.9%
M7 area under supply straps    9.8%        9.9%
V2 to V4 stacks (rail to M5)   9,408       12,136
=============================  ==========  ==========

Shares of the core's area, both nets, core and SRAM grids together.

M7 keeps its straps. They now run up to the north-edge pair, which adds up to 5.4 um to each in the lane array. Most of the cost is the edge pairs' via stacks, 29% more than the old grid and about a third of what the 5.4 um pitch removed ("Detailed route", section Supply grid). They stand in the columns beside the line buffers and the store SRAMs, not inside the lane array. If routing suffers, the edge pairs can be left out alone: trial 1 had none and read 1.75% on VDD.

Not checked
-----------

- The grid was rebuilt over the old placement and routing. Placement and routing with this grid have not run, so neither the drop nor the router's violations of the next run are known.
- Of the other checks only ``grid`` was run, on the trial 3 database, and it passed (7 of 7 items).
- DRC of the new shapes was not run. The north-edge pair and the edge pairs use the widths, spacings and via rules of the existing straps, and the M8/M9 arrays keep their cut pitch.
- The limit and the figures assume ideal supplies at every M9 pin shape. The denser M9 doubles the pin shapes that the parent must feed.
- The pending row for ``ir`` is still in ``signoff/pending``, so each trial's verdict is FAIL on that row alone. Both drop items passed.
