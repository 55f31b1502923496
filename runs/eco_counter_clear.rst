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

The run of record is ``make signoff`` at commit 053e395 in the closure run's clone, whose build holds release 1.1's stages (runs/signoff_closure.rst; its stages up to the clock tree came from the release run's build). Make found every release 1.1 stage up to date by content. The ECO's stages had been built by ``make signoff`` at 58e9978 in the same clone, with the same inputs, and were up to date too. That earlier invocation also ran release 1.1's ECO stage again, because a Makefile fault at e08b95d had named the counter clear inputs like release 1.1's and so removed that stage's stamp. It made the same 30 swaps as the closure run and wrote the same database, so the final stage stayed up to date. It was stopped before the ECO's sign-off, because a sign-off of the same stages in a scratch folder had found the frozen table's exception matching nothing.

=================================  ==============================================================
Stage (at 58e9978)                 Result
=================================  ==============================================================
Synthesis of the patched RTL       4.1 min, 50,455 cells, the ``equiv`` reference
Edit session                       1.1 min: 12 cells, 64 pins moved, 25 nets opened
Routing session                    6.2 min, of which the router 4.4 min at 12 threads, 6.3 GB
Final and GDS                      7.6 min; the flow's own report reads setup +6.7 ps at SS and hold -3.5 ps at FF, where release 1.1's read +6.7 and -3.6 ps
=================================  ==============================================================

These ran while release 1.1's sign-off took the rest of the machine. The router's passes on the 25 open nets:

====  ==========
Pass  Violations
====  ==========
0     52
1     8
2     9
3     1
4     1
5     0
====  ==========

A run of every stage from an empty build at one commit was begun at 569f60f. Its route stage counted 16,298 violations after the first pass, as the closure run did, and was killed by the kernel for want of memory during its second pass, while ECO trials and a sign-off ran beside it. It was not repeated.

At 053e395 both sign-offs ran side by side, each with six jobs, in 47 minutes:

.. code-block:: text

   SIGNOFF PASS albion_hsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  routing      5 of 7 items passed, 1897 s
   OPEN  drc          3 of 4 items passed, 2829 s
   SIGNOFF OPEN albion_hsu_eco (not signed off): 27 passed; open: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

The ECO's frozen check kept ports, pins, pin order, outline, clock tree and placement with 0 changes each, and measured 12 cells added, 0 removed, 0 resized, 0 moved and 25 nets rerouted, which are the plan's counts (the check does not count fill cells). Its goals pass: ``cells_moved`` 0 (at most 0), ``cells_added`` 12 (at most 12), ``nets_rerouted`` 25 (at most 25). ``equiv`` proves the ECO netlist against the patched RTL as synthesized by itself (6 of 6), and ``rtl``, ``gatesim`` (the patched bench on both netlists), ``coverage`` (99.2% and 98.8%) and ``mutants`` (29 of 30 and 20 of 20) pass on the patched copy.

The own checks ran on both final databases after the sign-offs. On release 1.1's they pass as in the closure run. On the ECO's, the scan shift simulation passes all eight chains (1,322 or 1,323 flops on ``core_clk``, 61 on ``cfg_clk``), the four-state reset simulation passes (0 control and 0 tied bits unknown, the same 18 data bits), and the SLVT share is 7.7% of 59,832 cells. The floorplan check failed there, because the Makefile of 053e395 gave it no floorplan database and the ECO's results hold none: ``FAIL: no database at .../counter_clear/2_floorplan.odb``. The next commit passes it release 1.1's floorplan database, which is the ECO's floorplan too, and the same check on the same database then passed (52.8% of the L at start, 55.0% placed, 2,544 sliced registers); that commit changes nothing else that the run read. ``make views-check`` passed on the release 1.2 views built by ``make views`` in the same clone.

Before and after
----------------

Sign-off's figures of the two runs of 053e395, release 1.1 and release 1.2 (``func`` mode unless named):

============================  =========================  =========================
Figure                        Release 1.1                Release 1.2
============================  =========================  =========================
Setup WNS, SS / TT / FF       +6.7 / +259.4 / +353.6 ps  +6.7 / +252.2 / +345.7 ps
Hold WNS, SS / TT / FF        +24.2 / +14.6 / +7.5 ps    +24.2 / +14.6 / +7.5 ps
Setup WNS in shift, SS        +645.3 ps                  +645.4 ps
Port registers from the mean  34.3 ps at SS              34.3 ps at SS
Worst slew, SS                0.293 ns                   0.293 ns
Static drop (estimate)        1.83%                      1.83%
Power, TT (estimate)          84.39 mW                   84.39 mW
Placed cells                  59,820                     59,832
Wire                          577,761 um                 578,056 um
Router violations (sign-off)  0                          8
DRC on the deck's sample      0                          1
============================  =========================  =========================

Setup at SS and hold at every corner are unchanged. Setup at TT and FF is 7.2 and 7.9 ps lower; which paths moved there was not looked into.

What failed or was not checked
------------------------------

- The first trial to reach sign-off named each new cell like its output net, and sign-off's ``parasitics`` check found the 12 new nets unannotated at every corner, because the extracted parasitics' name map then gives one name to a cell and a net. The cells now have names of their own.
- Open: the 8 corner spacings of ``signoff/pending``. The router keeps its spacing to the held nets' special wires but does not check their corners. A spacing rule of 0.024 um on the 25 rerouted nets was tried to keep them clear and did not converge (446, 171 and 150 violations after three passes). The next step is a second routing session in which the nets that the check names next to the new wires are held as regular nets.
- The run of every stage from an empty build was not completed (see The ECO run), and the ECO's stages were made one commit before the run of record, with the same inputs.
- No clear meets an overrun's count in the bench, and the EVENTS count at R_0 is checked only through the held-back clear (doc/verification.rst).
