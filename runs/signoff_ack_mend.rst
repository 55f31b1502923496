Release 1.4: the acknowledge of an abandoned request, laid out from RTL
=======================================================================

Release 1.4 is a new layout from RTL. Its RTL differs from release 1.3's by one register of the register port.

A configuration reset lets the port run at the two edges after its input falls. Release 1.3's ``CFG_CONFIRM`` raised ``reg_ack`` when ``reg_req`` was high at its own edge. When the reset fell between edges e0 + 4 and e0 + 5 of a request first sampled at e0, with ``reg_req`` lowered as it fell, and the controller raised its next request while ``cfg_rst_n`` was still low, ``CFG_CONFIRM`` at e0 + 6 saw the new request's ``reg_req`` and acknowledged the abandoned request. The controller took that acknowledge as the new request's, and the new request was never carried out. ``request_kept_q`` now records that every edge since the request was taken has sampled ``reg_req`` high, and ``CFG_CONFIRM`` raises ``reg_ack`` only with it set (interface note, Configuration reset). The rest of the port is as it was, so the timing of accesses after a configuration reset is unchanged.

The bench's fourth reset check raises write B during the reset (doc/verification.rst). On release 1.3's RTL it fails all 26 of its trials at six and at eight lanes. Each trial's B is acknowledged just after e0 + 6 and never carried out. On release 1.4's RTL it passes at both lane counts. The change adds one register to the ``cfg_clk`` domain (9,319 registers, chain 7 of 62 flops). Synthesis gives 50,630 cells, against 50,748 for release 1.3.

The run
-------

The run is ``make signoff`` in a clean clone whose build began empty, with the locked limits beside the clone. The machine also ran ``make function`` (4 threads) and the counter clear mutants during synthesis to the clock tree, and CI (``.ci/run``) for 11 minutes during sign-off.

.. code-block:: text

   git clone <repository> rel && cd rel && git checkout 0e27ac4
   ln -s <cache>/rel_build build        # empty
   make signoff                         # 05:35 to 07:26 UTC, exit 0
   git pull                             # to 65e843b during detailed routing

Commit 0e27ac4 holds the RTL change. The clone was brought to 65e843b during detailed routing. Those later commits change only the bench, the cases, the case generator and the notes, none of which enters a flow stage, so sign-off and the own checks ran on 65e843b with the new bench, and every flow stage was built from inputs equal by content to those of 65e843b.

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

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 413 s
   PASS  clocks       16 of 16 items passed, 1081 s
   PASS  gatesim      24 of 24 items passed, 1035 s
   PASS  drc          3 of 3 items passed, 1448 s
   SIGNOFF PASS albion_hsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record was written (``--record``, runs/signoff.csv). Routing has 0 violations, 0 shorts and 0 of 62,436 signal nets open. DRC ran the deck on 114 of the die's 570 windows (the check's own sample) with no marker in a judged rule, and 61,568 markers in the 17 rules that stock blocks break too. LVS has 0 shorts and 0 of 62,438 nets open. Equivalence proves all 94 outputs and 9,319 registers equal to the synthesized netlist, and the gate-level bench passes all twelve runs on the synthesized and the final netlist, the four reset checks among them.

The own checks pass. The scan shift simulation passes all eight chains (1,322 or 1,323 flops on ``core_clk``, 62 on ``cfg_clk``, 64 bits each, 0 wrong). The four-state reset simulation passes with 0 control and 0 tied bits unknown and 17 data bits unknown: ``reg_rdata[15:0]`` and ``seed_data[36]``. The SLVT share is 5.5% of 60,487 cells, and the floorplan check passes (52.9% of the L at start, 55.1% placed, 2,544 sliced registers).

After the run, ``make views``, ``make views-check``, ``make views-fails`` and ``make slices-check`` passed in the same clone, and ``make routing-picture`` drew runs/release_1_4_layout.png from the final database.

Margins
-------

Every check passes, but three margins are thinner than in release 1.3:

.. code-block:: text

   port_skew/func/SS/core_clk 0.043618 ns (at most 0.04445), u_seed_out.seed_valid[1]$_SDFF_PN0_/CLK
   slew/func/TT 56.078 ps (at most 60), u_seed_out.seed_data[0]$_SDFF_PN0_/CLK
   hold/func/FF 0.003123 ns (at least 0), u_regs.threshold_active_q[3][7]$_SDFF_PN0_/QN to u_store.overrun_pulse$_SDFF_PN0_/SI

The seed port's registers sit on leaves 341 and 342, which the tree builder left 44 and 39 ps after the mean. The tree stage moves a register to a nearby leaf nearer the mean, at most four to a leaf. It took the registers in the order of its list, so five registers at 39 ps took five of the eight places on the two leaves near the mean (343 and 344), and ``seed_valid[0]``, ``seed_valid[1]``, ``seed_last`` and ``seed_data[4]``, at 44.3 ps, went to leaf 342 at about 41 ps by the stage's estimate. ``seed_valid[1]`` reads 43.6 ps at sign-off. Leaf 343, which took four moved registers, carries the worst clock-pin slew. The hold margin at FF is on a scan path into ``u_store.overrun_pulse``, which the timing ECO left as it was, because OpenROAD read it at +3.1 ps.

Before and after
----------------

Sign-off's figures, ``func`` mode unless named. Release 1.3's come from runs/signoff_reset_mend.rst.

==============================  ==========================  ==========================
Figure                          Release 1.3, 9bde9ed        Release 1.4, 65e843b
==============================  ==========================  ==========================
Setup WNS, SS / TT / FF         +14.0 / +272.1 / +362.7 ps  +8.2 / +245.4 / +350.0 ps
Setup TNS, every corner         0                           0
Hold WNS, SS / TT / FF          +31.7 / +16.9 / +6.9 ps     +25.0 / +15.0 / +3.1 ps
Hold WNS in shift, FF           +6.1 ps                     +3.1 ps
Setup WNS in shift, SS          +646.4 ps                   +668.3 ps
Port registers from the mean    38.0 ps at SS               43.6 ps at SS
Clock-pin slew, TT              39.5 ps                     56.1 ps
Worst slew                      0.313 ns (SS)               0.271 ns (SS)
Static drop VDD / VSS           1.55% / 1.37%               1.65% / 1.63%
Power, TT (estimate)            84.30 mW                    84.26 mW
Logic cells (size check)        47,216                      47,142
Placed cells                    60,137                      60,487
Wire                            581,130 um                  584,165 um
Reset simulation, unknown       18 data bits                17 data bits
==============================  ==========================  ==========================

Drop and power rest on the SRAMs' abstract views and are estimates.

What failed or was not checked
------------------------------

- Nothing failed in this run.
- The port-register margin is 0.85 ps at SS, the clock-pin slew margin 3.9 ps at TT and the hold margin 3.1 ps at FF, as above.
- ``seed_data[36]`` stays unknown in the four-state reset simulation, through the four-state pessimism traced in runs/reset_unknowns.rst. ``seed_data[7]``, unknown in release 1.3, is known in this layout.
- The counter clear mutants (``make counter-clear-mutants``) and ``make function`` ran at 5025bcd, beside the first stages of this run, not in it. CI passed at 65e843b in 10.8 minutes during sign-off (6 steps passed, 0 failed).
