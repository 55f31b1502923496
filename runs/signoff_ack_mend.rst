Release 1.4: the acknowledge of an abandoned request, laid out from RTL
=======================================================================

Release 1.4 is a new layout from RTL. Its RTL differs from release 1.3's by one register of the register port.

A configuration reset lets the port run at the two edges after its input falls. Release 1.3's ``CFG_CONFIRM`` raised ``reg_ack`` when ``reg_req`` was high at its own edge. When the reset fell between edges e0 + 4 and e0 + 5 of a request first sampled at e0, with ``reg_req`` lowered as it fell, and the controller raised its next request while ``cfg_rst_n`` was still low, ``CFG_CONFIRM`` at e0 + 6 saw the new request's ``reg_req`` and acknowledged the abandoned request. The controller took that acknowledge as the new request's, and the new request was never carried out. ``request_kept_q`` now records that every edge since the request was taken has sampled ``reg_req`` high, and ``CFG_CONFIRM`` raises ``reg_ack`` only with it set (interface note, Configuration reset). The rest of the port is as it was, so the timing of accesses after a configuration reset is unchanged.

The bench's fourth reset check raises write B during the reset (doc/verification.rst). On release 1.3's RTL it fails all 26 of its trials at six and at eight lanes. Each trial's B is acknowledged just after e0 + 6 and never carried out. On release 1.4's RTL it passes at both lane counts. The change adds one register to the ``cfg_clk`` domain (9,319 registers, chain 7 of 62 flops). Synthesis gives 50,630 cells, against 50,748 for release 1.3.

Two runs were made. The first, from an empty build, signed off with three thin margins. Two flow changes aim at two of them, the port registers and hold, and the second run, which rebuilt every stage with them, is release 1.4.

The first run
-------------

The first run is ``make signoff`` in a clean clone whose build began empty, with the locked limits beside the clone. The machine also ran ``make function`` (4 threads) and the counter clear mutants during synthesis to the clock tree, and CI (``.ci/run``) for 11 minutes during sign-off.

.. code-block:: text

   git clone <repository> rel && cd rel && git checkout 0e27ac4
   ln -s <cache>/rel_build build        # empty
   make signoff                         # 05:35 to 07:26 UTC, exit 0
   git pull                             # to 65e843b during detailed routing

Commit 0e27ac4 holds the RTL change. The clone was brought to 65e843b during detailed routing. Those later commits change only the bench, the cases, the case generator and the notes, none of which enters a flow stage, so sign-off and the own checks ran on 65e843b with the new bench.

===============================  ==========================================================
Stage                            Result
===============================  ==========================================================
Synthesis to placement           9 min (synthesis 1.8 min, 50,640 cells in Yosys's count)
Clock tree                       5.6 min; 13 port registers moved to another leaf
Global route                     6.0 min; overflow 0; SS setup +0.1 ps, FF hold +13.5 ps
Detailed route                   53.7 min at 12 threads, 31.9 GB peak; 15,771, 2,542, 1,726, 81, 1, 1 and 0 violations after its seven passes
Timing ECO                       4 min; no change (setup +8.2 ps at SS, hold +3.1 ps at FF in OpenROAD's reading)
Final and GDS                    4.5 min
Sign-off                         25 min at 6 threads
Own checks                       under 1 min
===============================  ==========================================================

It gave ``SIGNOFF PASS albion_hsu: 28 passed``, and the own checks passed, with three thin margins:

.. code-block:: text

   port_skew/func/SS/core_clk 0.043618 ns (at most 0.04445), u_seed_out.seed_valid[1]$_SDFF_PN0_/CLK
   slew/func/TT 56.078 ps (at most 60), u_seed_out.seed_data[0]$_SDFF_PN0_/CLK
   hold/func/FF 0.003123 ns (at least 0), u_regs.threshold_active_q[3][7]$_SDFF_PN0_/QN to u_store.overrun_pulse$_SDFF_PN0_/SI

The seed port's registers sit on leaves 341 and 342, which the tree builder left 44 and 39 ps after the mean. The tree stage moves a register to a nearby leaf nearer the mean, at most four to a leaf, and it took the registers in the order of its list. Five registers at 39 ps took five of the eight places on the two leaves near the mean (343 and 344), and ``seed_valid[0]``, ``seed_valid[1]``, ``seed_last`` and ``seed_data[4]``, at 44.3 ps, went to leaf 342 at about 41 ps by the stage's estimate. ``seed_valid[1]`` read 43.6 ps at sign-off. Leaf 343, which took four moved registers, carried the worst clock-pin slew. The hold margin at FF is on a scan path into ``u_store.overrun_pulse``. The timing ECO's margin of 3 ps, the step from its extraction to sign-off's, left it as it was, because OpenROAD read it at +3.1 ps.

Two flow changes
----------------

- 3aa74c1: the tree stage's port-register move takes the registers farthest from the mean first. On the same placement it moves 9 registers in place of 13. The eight places on leaves 343 and 344 go to the registers at 44.3 ps or more, ``u_store.read_done_q`` goes to leaf 342, and the four registers at 39 ps stay on leaf 342, where no nearby leaf is better. The worst estimate after the moves falls from 41.2 ps to 39.2 ps, and the stage's own report after its repairs from 44.9 ps (one register over) to 43.2 ps at SS.
- 1a24c51: the timing ECO's hold margin at FF rises from 3 to 8 ps, so that its threshold-voltage swaps leave some 6 ps beyond the extraction step for the chip's flat timing of an instance.

The second run: release 1.4
---------------------------

The second run is ``make signoff`` in a second clean clone. Its build folder held a copy of the first run's build, but the stage commands name the clone's own folder, so every stage ran again from synthesis on (the logs of every stage are from this run). The placement came out equal byte for byte to the first run's.

.. code-block:: text

   git clone <repository> trial && cd trial && git checkout 65e843b
   # flow/port_registers.tcl as in 3aa74c1, uncommitted
   cp -a <cache>/rel_build/flow build/flow
   make cts                              # 07:31 to 07:43 UTC, synthesis to clock tree
   git checkout flow/port_registers.tcl && git pull   # to 77af1eb: every stage up to date by content
   make signoff                          # 07:43 to 09:04 UTC, exit 0
   git pull                              # to 1a24c51 during detailed routing, before the ECO stage

The routing stages ran with the inputs of 77af1eb, and the ECO stage and everything after it with those of 1a24c51. Every flow input of every stage is therefore equal by content to commit 1a24c51, at which sign-off and the own checks ran.

===============================  ==========================================================
Stage                            Result
===============================  ==========================================================
Synthesis to placement           7 min; placement equal to the first run's
Clock tree                       4.5 min; 9 port registers moved to another leaf
Global route                     5.0 min; overflow 0; SS setup +1.0 ps, FF hold +8.0 ps
Detailed route                   47.0 min at 12 threads, 31.6 GB peak; 15,491, 2,490, 1,699, 97, 8 and 0 violations after its six passes
Timing ECO                       3.5 min; no change (setup +11.2 ps at SS, hold +5.7 ps at FF in OpenROAD's reading)
Final and GDS                    3.6 min
Sign-off                         20 min at 6 threads
Own checks                       under 1 min
===============================  ==========================================================

.. code-block:: text

   PASS  slack        36 of 36 items passed, 185 s
   PASS  clocks       16 of 16 items passed, 764 s
   PASS  gatesim      24 of 24 items passed, 776 s
   PASS  drc          3 of 3 items passed, 1083 s
   SIGNOFF PASS albion_hsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record was written (``--record``, runs/signoff.csv). Routing has 0 violations, 0 shorts and 0 of 62,399 signal nets open. DRC ran the deck on 114 of the die's 570 windows (the check's own sample) with no marker in a judged rule, and 61,489 markers in the 17 rules that stock blocks break too. LVS has 0 shorts and 0 of 62,401 nets open. Equivalence proves all 94 outputs and 9,319 registers equal to the synthesized netlist, and the gate-level bench passes all twelve runs on the synthesized and the final netlist, the four reset checks among them.

The own checks pass. The scan shift simulation passes all eight chains (1,322 or 1,323 flops on ``core_clk``, 62 on ``cfg_clk``, 64 bits each, 0 wrong). The four-state reset simulation passes with 0 control and 0 tied bits unknown and 17 data bits unknown: ``reg_rdata[15:0]`` and ``seed_data[36]``. The SLVT share is 5.5% of 60,450 cells, and the floorplan check passes (52.9% of the L at start, 55.1% placed, 2,544 sliced registers).

After the run, ``make views``, ``make views-check``, ``make views-fails`` and ``make slices-check`` passed in the same clone, and ``make routing-picture`` drew runs/release_1_4_layout.png from the final database.

The port registers now lie within 32.1 ps of the mean at SS (``u_seed_out.seed_data[0]``), 12.3 ps inside the limit. The worst clock-pin slew is 56.7 ps at TT on ``u_seed_out.seed_data[31]``, on leaf 343 with its four moved registers, as in the first run. The ECO's 8 ps margin found two hold paths under it at FF in OpenROAD's reading. The worst, 5.7 ps into the scan input of ``u_store.overrun_pulse``, runs through three RVT hold buffers, which have no slower twin, so no swap was made. Hold at FF is met by 5.7 ps at sign-off, which comes from the new tree and routing rather than from the ECO.

Before and after
----------------

Sign-off's figures, ``func`` mode unless named. Release 1.3's come from runs/signoff_reset_mend.rst.

==============================  ==========================  ==========================  ==========================
Figure                          Release 1.3, 9bde9ed        First run, 65e843b          Release 1.4, 1a24c51
==============================  ==========================  ==========================  ==========================
Setup WNS, SS / TT / FF         +14.0 / +272.1 / +362.7 ps  +8.2 / +245.4 / +350.0 ps   +11.2 / +240.7 / +347.1 ps
Setup TNS, every corner         0                           0                           0
Hold WNS, SS / TT / FF          +31.7 / +16.9 / +6.9 ps     +25.0 / +15.0 / +3.1 ps     +25.4 / +16.4 / +5.7 ps
Hold WNS in shift, FF           +6.1 ps                     +3.1 ps                     +5.7 ps
Setup WNS in shift, SS          +646.4 ps                   +668.3 ps                   +667.6 ps
Port registers from the mean    38.0 ps at SS               43.6 ps at SS               32.1 ps at SS
Clock-pin slew, TT              39.5 ps                     56.1 ps                     56.7 ps
Worst slew                      0.313 ns (SS)               0.271 ns (SS)               0.257 ns (SS)
Static drop VDD / VSS           1.55% / 1.37%               1.65% / 1.63%               1.61% / 1.63%
Power, TT (estimate)            84.30 mW                    84.26 mW                    84.25 mW
Logic cells (size check)        47,216                      47,142                      47,142
Placed cells                    60,137                      60,487                      60,450
Wire                            581,130 um                  584,165 um                  584,033 um
Reset simulation, unknown       18 data bits                17 data bits                17 data bits
==============================  ==========================  ==========================  ==========================

Drop and power rest on the SRAMs' abstract views and are estimates.

What failed or was not checked
------------------------------

- Nothing failed in either run.
- Release 1.4's run did not begin from an empty build folder, though every stage ran again in it. The first run did begin empty, at the same RTL, with the tree stage and ECO margin of 65e843b.
- The worst clock-pin slew, 56.7 ps at TT, is 3.3 ps inside the limit, on a leaf that takes four moved registers. Hold at FF is 5.7 ps, on a path that only a new buffer could lengthen, which the ECO does only with ``ECO_REWIRE=1``.
- ``seed_data[36]`` stays unknown in the four-state reset simulation, through the four-state pessimism traced in runs/reset_unknowns.rst. ``seed_data[7]``, unknown in release 1.3, is known in both layouts of this record.
- The counter clear mutants (``make counter-clear-mutants``) ran at 5025bcd, and ``make function`` at 5025bcd and at 77af1eb, beside the runs, not in them. CI passed at 65e843b in 10.8 minutes during the first run's sign-off (6 steps passed, 0 failed).
