SRAM clock leads at the fast corner
===================================

The clock tree of ``macro_pin_tracks.rst`` left store SRAMs 0 and 1 leading their earliest driving register by 41.8 and 37.6 ps at the fast corner, short of the 45 ps that the 50 ps hold time of a typical-only view needs. The tap loop in ``flow/cts.tcl`` had the cause. Both chains sat at one stage on ``clknet_1_0_0_core_clk_regs``, and the loop wanted them shorter still, so it moved them one tap nearer the root. It recorded the new tap but rebuilt a chain only when its length changed, and the length stayed at one, so the chains never moved:

.. code-block:: text

   cts: round 3 u_store.store_ram\[1\].u_sram.macro from clknet_1_0_0_core_clk_regs through 1 stages, lead 72.0 ps slow, 38.4 ps fast
   cts: round 6 u_store.store_ram\[1\].u_sram.macro from clknet_1_0_0_core_clk_regs through 1 stages, lead 66.4 ps slow, 35.8 ps fast

The loop now rebuilds a chain when its tap or its length changes. The fast-corner lead is the hold requirement and takes precedence. A slow lead above its 85 ps target only costs setup slack on the write side, which has over 400 ps to spare, so a chain is lengthened only while the fast lead stays above its minimum. That minimum went from 48 to 52 ps, to leave room for the step from estimated to extracted clock wires.

The run repeated the clock-tree stage of the same eight-lane placement with the committed flow (``make cts``).

==================================  ====================  ====================
Figure after repair                 before                this run
==================================  ====================  ====================
Lowest SRAM lead, fast corner       37.6 ps (store 1)     53.8 ps (store 0)
Highest SRAM lead, slow corner      99.8 ps               106.0 ps (store 3)
core_clk skew, slow / fast          100.3 / 84.3 ps       99.6 / 83.9 ps
Port registers off the mean         34.0 ps               33.4 ps
Setup WNS / TNS, slow corner        -20.7 / -28.8 ps      -20.7 / -28.5 ps
Hold WNS, fast corner               +14.2 ps              +14.4 ps
Hold buffers                        7,259                 7,253
==================================  ====================  ====================

The leads rest on the abstract SRAM views and estimated wires, so they are estimates. The loop converged in six of its eight rounds, with one overshoot in round 4, where a chain measured at a new tap took its step size from the old one and grew to six stages before it came back to three. Sign-off hold at the fast corner on extracted wires is the real test of these leads.
