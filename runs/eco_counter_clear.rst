Counter clear ECO (release 1.2)
===============================

Release 1.2 makes a write to EVENTS, DROPPED, STRAY or SEEDS_LOST clear that counter (interface note, Counter clear). It is made as an ECO on release 1.1's final database. The sources, model, bench and flow of release 1.1 stay as they are, so ``make`` still builds the 1.1 database. The RTL, model, case and bench change is ``eco/counter_clear.patch``, applied to a copy under ``build/eco/src``, and the layout change is ``eco/counter_clear.tcl`` with ``eco/counter_clear_route.py``. Sign-off judges it under ``signoff/albion_hsu_eco.toml``, which includes the same locked limits.

The netlist change
------------------

Every counter bit's next state is forced to 0 by a pin on the synchronous core reset. In 61 of the 64 bits that pin is on the gate that drives the D input: pin B of an ``AOI21x1`` in 49 bits, one ``AOI211`` and one ``NOR2`` on the reset, and ten ``AND3``, ``OA21`` and ``OA211`` on the inverted reset. In the other three it is one gate further back. The ECO moves exactly those pins to a new net per counter that carries the reset or the counter's clear, and it adds only the decode of the clear. The script finds all of it by query. It follows the reset tree from the synchronizer's last stage through buffers and inverters (42 nets), collects every pin of that tree in each counter bit's next-state cone, and stops with an error if a gate that holds such a pin also feeds anything but the same counter's registers.

The clear must come at the access edge, as in the RTL patch (``table_write && target_q == TARGET_EVENTS``). The state register's next state is READ exactly at the access, so the access is ``core_state_q[1]`` high with the D input of ``core_state_q[0]`` high. The flip-flops have only QN outputs, so every register output is the complement of the stored bit.

============================================  ============  ============================================
Cell                                          Master        Function
============================================  ============  ============================================
``u_regs.counter_clear_select_gate``          NOR3x1        state bit 1, write, ``target_q[2]``
``u_regs.counter_clear_access_gate``          AND3x1        access of a write to 0x0100 to 0x0103
``u_regs.counter_clear_target0_inverter``     INVx1         ``target_q[0]``
``u_regs.counter_clear_target1_inverter``     INVx1         ``target_q[1]``
``u_regs.<counter>_reset_or_clear_gate``      AO31x2, four  reset, or the access with the counter's code
``u_regs.<counter>_reset_or_clear_inverter``  INVx2, four   the same, for the pins low in reset
============================================  ============  ============================================

The ECO plan gives its counts before anything is routed. It adds 12 logic cells, four shared and two for each counter, and no register, so the scan chains and the clock tree are unchanged. It moves 64 pins (54 high in reset, 10 low). It touches 25 nets: the 12 new ones, the 7 register nets that the decode reads, and the 6 reset-tree nets that lose pins. Each new cell goes on a window of fill sites next to the mean of its pins, 20 um away at most, and no other cell moves. The windows took 20 fill cells, and 8 fill cells went back on the sites outside them, so the plan adds 20 cells and removes 20. The script prints each cell's place and its distance from its pins (1.70 um at most).

Routing
-------

Release 1.1's timing ECO never had an incremental router pass that ran to its end (runs/eco_stage.rst). That held here for every attempt that let the router see the routed nets:

===========================================  ====================================  ==================================
Trial                                        First pass                            Outcome
===========================================  ====================================  ==================================
Every net regular, guides kept               828 violations, 31 min, 32 GB         stopped at 30% of the second pass
Guides only on the 25 open nets              323 violations at 30% after 8.6 min   stopped at 60% of the first pass
Routed nets special, router's pin access     52 violations, under 1 min            0 after six passes, then SIGSEGV
Pin access first, then special nets          no count after 4 min, 16 GB           stopped
Special nets, held pins' access cleared      52 violations                         0 after six passes, routed
===========================================  ====================================  ==================================

With every net regular the router computes pin access afresh, finds markers all over the routed block (223 metal spacings on M1 and 471 on M2 in the first pass), and reworks every net near them, which is a whole detailed route of the block again. So the routing session holds every routed net as a special net, with its wire copied into special wires that the router only avoids, and routes the 25 open nets alone. Two faults of the router had to be worked round on the way. Its writer of access points crashed (SIGSEGV in ``dbITerm::setAccessPoint``) on the pins of the special nets, so their preferred access points are cleared. It also rewrote the wires of the special nets, so the first routed trial's final database had 61,763 nets without wires; each held net's own wire is now detached while the router runs and attached again afterwards, and the session checks that every held net gets its own wire back. ``signoff help closing`` describes a held-net route through DEF; this one stays in the database.

The router keeps its spacing to special wires but does not check its corners against them. The first routing session therefore left 8 corner-to-corner spacings under 0.020 um (7 on M3, 1 on M2) between new wires and held ones, which the router counted as 0 and sign-off's routing check found (run at 053e395 below). A spacing rule of 0.024 um on the 25 nets did not converge (446, 171 and 150 violations after three passes). So the routing now goes in rounds, each an openroad process of its own because the router keeps its design between calls in one session: a routing session as above, then a check session that runs the router's own rule check (``check_drc``) on the result with every net regular again, over the open nets' wires and 2 um round them. Each marker that names an open net sends that net to the next round, whose session holds every other net, routes those nets again and puts a routing obstruction on each marker, 0.010 um wider on every side, so that the new wire keeps away from the held corner. The obstructions exist only in the routing sessions. The stage fails if a marker on an open net is left after six rounds, and it stays within the plan's 25 nets, since only open nets are routed again. Markers in the box that name no open net are release 1.1's own: the same check on release 1.1's final database over the same box gives the same 75 (the sign-off check of release 1.1, which reads the wires back through DEF and checks in overlapping strips, passes).

The ECO run
-----------

The run of record is ``make signoff`` at commit b38d92c in a clean clone, with an empty build and the locked limits beside the clone, on a machine that ran nothing else. It built release 1.1 from synthesis to GDS, signed it off, made the ECO, signed that off, and ran the own checks on both final databases, and exited 0 after 109 minutes (11:13 to 13:03 UTC):

============================================  ==========================================================
Stage                                         Result
============================================  ==========================================================
Release 1.1, synthesis to global route        19 min
Release 1.1, detailed route                   46.4 min at 12 threads, 31.2 GB peak; 16,298, 2,527, 1,829, 76, 3, 3 and 0 violations after its seven passes, as in the closure run
Release 1.1, fill, timing ECO, final          7 min; the timing ECO's swaps and routing as in the closure run
ECO synthesis of the patched RTL              1.4 min, 50,455 cells, the ``equiv`` reference
ECO edit session                              0.4 min: 12 cells, 64 pins moved, 25 nets opened
ECO routing rounds                            5.0 min (below)
ECO final and GDS                             3.5 min
Sign-offs, then the own checks                release 1.1's began after its final stage, beside the ECO's stages; both done 26 min after the ECO's final
============================================  ==========================================================

The routing rounds, each a routing session at 12 threads and a check session over the box (80.741, 23.321) to (140.341, 74.455) um:

=====  ====  ==============================  =============================  ====================================
Round  Nets  Router's passes (violations)    Markers in the box, on open    Time, routing and check
=====  ====  ==============================  =============================  ====================================
1      25    52, 8, 9, 1, 1, 0               83, 8 (corner spacings)        1.4 min router, 6.1 GB; 0.5 min check
2      8     24, 2, 0                        78, 3 (corner spacings)        0.6 min router, 5.0 GB; 0.4 min check
3      2     2, 0                            75, 0                          0.4 min router, 4.6 GB; 0.4 min check
=====  ====  ==============================  =============================  ====================================

The eight markers of round 1 are the corner spacings that sign-off's routing check found in the run at 053e395 (below), on the same pairs of nets. Round 2 routed those eight nets again with an obstruction on each marker and left three, on ``net7787`` (twice, against ``net9037``) and on ``u_regs.stray_reset_or_clear`` (against ``_42103_``); round 3 routed those two and left none. The 75 markers left in the box name no open net and equal the same check's count on release 1.1's final database over the same box. The picture of the ECO's area (``make eco-picture``, a target of the commit after the run, drawn from this run's ECO results) is runs/eco_counter_clear_layout.png: the 12 new cells in red, the open nets' wires by layer, and the 11 obstructions of the last two rounds as black squares.

.. code-block:: text

   SIGNOFF PASS albion_hsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS albion_hsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both records were written (``--record``, runs/signoff.csv). Release 1.1's figures equal the closure run's to the last digit. The ECO's sign-off passes ``routing`` (0 violations, 0 shorts, 0 of 61,788 signal nets open), ``drc`` (0 on 114 of 570 windows, the check's own sample; 60,845 markers of the stock deck against release 1.1's 60,825, which the check does not count) and ``lvs`` (0 shorts, 0 of 61,790 nets open). The frozen check kept ports, pins, pin order, outline, clock tree and placement with 0 changes each, and measured 12 cells added, 0 removed, 0 resized, 0 moved and 25 nets rerouted, which are the plan's counts (the check does not count fill cells). Its goals pass: ``cells_moved`` 0 (at most 0), ``cells_added`` 12 (at most 12), ``nets_rerouted`` 25 (at most 25). ``equiv`` proves the ECO netlist against the patched RTL as synthesized by itself, and ``rtl``, ``gatesim`` (the patched bench on both netlists), ``coverage`` (99.2% of lines, 98.8% of branches) and ``mutants`` (29 of 30 and 20 of 20) pass on the patched copy.

The own checks pass on both final databases. On the ECO's, the scan shift simulation passes all eight chains (1,322 or 1,323 flops on ``core_clk``, 61 on ``cfg_clk``, 64 bits each, 0 wrong), the four-state reset simulation passes (0 control and 0 tied bits unknown, the same 18 data bits as release 1.1), the SLVT share is 7.7%, and the floorplan check passes (52.8% of the L at start, 55.0% placed, 2,544 sliced registers). ``make views`` and ``make views-check`` were not run in this run; the release 1.2 views were last built and read back at 053e395 (doc/integration.rst).

Before and after
----------------

Sign-off's figures of release 1.1 and release 1.2 from the run at b38d92c (``func`` mode unless named):

============================  =========================  =========================
Figure                        Release 1.1                Release 1.2
============================  =========================  =========================
Setup WNS, SS / TT / FF       +6.7 / +259.4 / +353.6 ps  +6.7 / +252.2 / +345.7 ps
Setup TNS, every corner       0                          0
Hold WNS, SS / TT / FF        +24.2 / +14.6 / +7.5 ps    +24.2 / +14.6 / +7.5 ps
Setup WNS in shift, SS        +645.3 ps                  +645.4 ps
Port registers from the mean  34.3 ps at SS              34.3 ps at SS
Worst slew, SS                0.293 ns                   0.293 ns
Static drop (estimate)        1.83%                      1.83%
Power, TT (estimate)          84.39 mW                   84.39 mW
Placed cells                  59,820                     59,832
Wire                          577,761 um                 578,055 um
Router violations (sign-off)  0                          0
DRC on the deck's sample      0                          0
============================  =========================  =========================

Setup at SS and hold at every corner are unchanged. Setup at TT and FF is 7.2 and 7.9 ps lower; which paths moved there was not looked into.

The first run of the ECO
------------------------

The first run of record was ``make signoff`` at commit 053e395 in the closure run's clone, whose build held release 1.1's stages (runs/signoff_closure.rst); make found them up to date by content, and the ECO's stages had been built one commit earlier (58e9978) with the same inputs, while release 1.1's sign-off took the rest of the machine. Its ECO had one routing session, whose router passes on the 25 open nets were those of round 1 above. Release 1.1 gave SIGNOFF PASS with the figures above; the ECO gave ``SIGNOFF OPEN albion_hsu_eco (not signed off): 27 passed; open: routing, drc``, on the 8 corner spacings that round 1 now finds (wire 578,056 um). The own checks passed on both databases except the ECO's floorplan check, which the Makefile of that commit gave no floorplan database; the next commit passed it release 1.1's, and the check then passed. ``make views-check`` passed on the release 1.2 views of that run.

A run of every stage from an empty build was begun at 569f60f; it was killed by the kernel for want of memory in the route stage's second pass, while ECO trials and a sign-off ran beside it. A second was begun at c379bf2 and ended when its machine was shut down, after release 1.1's final stage; its detailed route took 1 h 59 min at 12 threads while ECO routing trials ran beside it.

What failed or was not checked
------------------------------

- The first trial to reach sign-off named each new cell like its output net, and sign-off's ``parasitics`` check found the 12 new nets unannotated at every corner, because the extracted parasitics' name map then gives one name to a cell and a net. The cells now have names of their own.
- The first routing session left 8 corner spacings between new and held wires, which the router counted as 0 (see The first run of the ECO). A spacing rule of 0.024 um on the 25 rerouted nets did not converge (446, 171 and 150 violations after three passes). The routing rounds with a check session and obstructions on the markers closed them in three rounds.
- The check session's box is the open nets' wires and 2 um round them; a marker of a new wire outside it would not be seen by the stage, and sign-off's routing check is the one that covers the whole block.
- ``make views-check`` was not run on the views of the run at b38d92c.
- No clear meets an overrun's count in the bench, and the EVENTS count at R_0 is checked only through the held-back clear (doc/verification.rst).
