Release 1.3: reset repairs, laid out from RTL
=============================================

Release 1.3 is a new layout from RTL. Its RTL holds release 1.2's counter clear, which was an ECO on release 1.1's database, and the repair of three faults that legal input reached around the two resets:

- A configuration reset lets the port run at the two edges after its input falls. A reset that fell in the cycle after edge e0, the first edge to sample a request, let edge e0 + 1 take the request from ``port_request_q`` and its fields from the bus, which the controller had already turned to another address, so the wrong register was written. ``accept`` now also needs ``reg_req`` high at that edge.
- A reset pulse shorter than two periods made edge a one of those two edges. When a request's acknowledge was due there, ``CFG_CONFIRM`` raised ``reg_ack`` for the abandoned request, and the controller took it as the acknowledge of its next write, which was then lost. ``CFG_CONFIRM`` now raises ``reg_ack`` only with ``reg_req`` high, and goes back to idle with the request dropped otherwise.
- A core reset pulse of one period gives a single reset edge. The seed queue had no reset, so that edge loaded it from the counts of before the reset, and the restart marker at a + 2 carried a stale record in ``seed_data``. The queue now has a synchronous reset.

The bench has a directed check for each at both lane counts, and each fails on release 1.2's RTL (doc/verification.rst). The change adds 444 cells to synthesis (50,748 against 50,304 for release 1.1's RTL and 50,455 for release 1.2's patched copy).

The run
-------

The run is ``make signoff`` in a clean clone whose build began empty, with the locked limits beside the clone, on a machine that also ran bench and function runs of up to four threads during the first part and CI for eight minutes during the second. It went in two parts:

.. code-block:: text

   git clone <repository> rel && cd rel && git checkout 31fe209
   ln -s <cache>/rel_build build        # empty
   make signoff                         # 01:12 to 02:44 UTC, SIGNOFF FAIL on clocks alone
   git checkout 9bde9ed && make signoff # 02:46 to 04:21 UTC, SIGNOFF PASS

Commit 9bde9ed changes the tree stage's port-register move (below). It also carries bc2cf7f, the bench's three reset checks and the notes, which enter no flow stage. Synthesis, floorplan and placement were therefore up to date by their content hash, and the second part rebuilt the clock tree and everything after it.

===============================  ==========================================================
Stage                            Result
===============================  ==========================================================
Synthesis to placement           7 min in the first part (synthesis 1.4 min, 50,748 cells)
Clock tree                       3.7 min; 6 port registers moved to another leaf
Global route                     4.4 min; overflow 0; SS setup +6.9 ps, FF hold +12.5 ps
Detailed route                   49.2 min at 12 threads, 30.6 GB peak; 15,857, 2,876, 1,859, 186, 13, 1, 1 and 0 violations after its eight passes
Timing ECO                       4 min; no change (setup +14.0 ps at SS, hold +1.0 ps at FF in OpenROAD's reading)
Final and GDS                    4 min
Sign-off                         26 min at 6 threads
Own checks                       4 min
===============================  ==========================================================

The first part
--------------

The first part passed every check but one:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 822 s
   slew/func/TT 102.02 ps (at most 60), u_store.read_done_q$_SDFF_PN0_/CLK; 1 of 9318 pins over
   SIGNOFF FAIL albion_hsu (not signed off): 27 passed; failed: clocks

The tree stage moves a port register that lies more than 30 ps from the mean arrival to a nearby tree net whose driver brings it nearest the mean. It took any net of the ungated tree that passes within 30 um, including the nets nearer the root. ``u_store.read_done_q``, 44.2 ps off, went from its leaf to ``clknet_6_11__leaf_core_clk_regs``, a branch net that drives eight leaf buffers from a ``BUFx12`` at x = 122.6 um. The register sits at x = 209.2 um beside the branch's far end, where the slew of a branch suits a buffer input but not a register's clock pin:

.. code-block:: text

   cts: u_store.read_done_q$_SDFF_PN0_ moved from clknet_leaf_361_core_clk_regs to
        clknet_6_11__leaf_core_clk_regs, 44.2 ps off the mean, about 17.5 ps after

The move now takes only leaf nets, that is nets that drive no buffer or inverter of the tree (dummy loads, which drive nothing, do not count). In the second part the same register went to the next leaf:

.. code-block:: text

   cts: u_store.read_done_q$_SDFF_PN0_ moved from clknet_leaf_361_core_clk_regs to
        clknet_leaf_362_core_clk_regs, 44.2 ps off the mean, about 28.5 ps after

The worst clock-pin slew at TT fell from 102.0 ps to 39.5 ps, and the register's distance from the mean at sign-off is 38.0 ps at SS, the worst of the 592 port registers, against 44.45 ps.

Sign-off
--------

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 996 s
   PASS  routing      6 of 6 items passed, 760 s
   PASS  drc          3 of 3 items passed, 1553 s
   SIGNOFF PASS albion_hsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record was written (``--record``, runs/signoff.csv). Routing has 0 violations, 0 shorts and 0 of 62,082 signal nets open. DRC ran the deck on 114 of the die's 570 windows (the check's own sample) with no marker in a judged rule, and 61,251 markers in the 16 rules that stock blocks break too. LVS has 0 shorts and 0 of 62,084 nets open. Equivalence proves all 94 outputs and 9,318 registers equal to the synthesized netlist, and the gate-level bench passes all twelve runs on the synthesized and the final netlist, the three reset checks among them.

The own checks pass. The scan shift simulation passes all eight chains (1,322 or 1,323 flops on ``core_clk``, 61 on ``cfg_clk``, 64 bits each, 0 wrong). The four-state reset simulation passes with 0 control and 0 tied bits unknown. The SLVT share is 6.9% of 60,137 cells, and the floorplan check passes (52.9% of the L at start, 55.0% placed, 2,544 sliced registers).

After the run, ``make views``, ``make views-check`` and ``make views-fails`` passed in the same clone on the final database. The check read back the abstract (685 signal pins, 736 obstruction shapes, VDD and VSS on M9), the three timing models (687 pins each), the GDS and the netlist (685 ports), and timed the netlist with each mode's SDC in OpenSTA at TT. Every one of the five broken copies failed it. ``make routing-picture`` drew runs/release_1_3_layout.png from the same final database.

Before and after
----------------

Sign-off's figures, ``func`` mode unless named. Release 1.2's come from its ECO sign-off at b38d92c (runs/eco_counter_clear.rst).

==============================  ==========================  ==========================  ==========================
Figure                          Release 1.2                 First part, 31fe209         Release 1.3, 9bde9ed
==============================  ==========================  ==========================  ==========================
Setup WNS, SS / TT / FF         +6.7 / +252.2 / +345.7 ps   +21.4 / +276.0 / +364.8 ps  +14.0 / +272.1 / +362.7 ps
Setup TNS, every corner         0                           0                           0
Hold WNS, SS / TT / FF          +24.2 / +14.6 / +7.5 ps     +30.7 / +17.5 / +7.7 ps     +31.7 / +16.9 / +6.9 ps
Hold WNS in shift, FF           +7.5 ps                     +7.0 ps                     +6.1 ps
Setup WNS in shift, SS          +645.4 ps                   +644.3 ps                   +646.4 ps
Port registers from the mean    34.3 ps at SS               30.7 ps at SS               38.0 ps at SS
Clock-pin slew, TT              under 60 ps                 102.0 ps                    39.5 ps
Worst slew                      0.293 ns                    0.295 ns (FF)               0.313 ns (SS)
Static drop VDD / VSS           1.49% / 1.83%               1.55% / 1.39%               1.55% / 1.37%
Power, TT (estimate)            84.39 mW                    84.27 mW                    84.30 mW
Logic cells (size check)        46,992                      47,216                      47,216
Wire                            578,055 um                  581,270 um                  581,130 um
Reset simulation, unknown       18 data bits                18 data bits                18 data bits
==============================  ==========================  ==========================  ==========================

Drop and power rest on the SRAMs' abstract views and are estimates.

What failed or was not checked
------------------------------

- The first part failed ``clocks`` on one register's clock-pin slew, as above.
- The worst signal slew, 0.313 ns at SS on ``u_store.store_data[57]``'s data input, is 2.3% inside the limit of 0.32 ns. No repair step holds it there, as with ``net9019`` in release 1.1 (runs/slew_repair.rst).
- Hold at FF in shift is met by 6.1 ps, from ``scan_en`` to a scan enable pin. OpenROAD's own reading at FF after the timing ECO is +1.0 ps, so the ECO made no hold swap.
- ``seed_data[7]`` and ``seed_data[36]`` stay unknown in the four-state reset simulation after the seed queue got its reset. They turn unknown 63.5 ns into the run, after the restart marker, through the four-state pessimism traced in runs/reset_unknowns.rst, and are not the queue's stale contents.
- The counter clear mutants (``make counter-clear-mutants``) ran at bc2cf7f, not in this run. CI passed at 9bde9ed in 8.2 minutes beside the clock tree and global route of the second part (6 steps passed, 0 failed).
