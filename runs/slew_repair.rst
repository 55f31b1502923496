Slew repair
===========

Release 1.0 (runs/signoff_release.rst) missed the electrical limit alone: 40 pins over the 0.32 ns slew limit at SS and 22 at FF, on two nets. This record finds the cause on each net, tries the repairs that keep the routing, and then moves the repair to where its margin was measured to fall short.

The two nets
------------

OpenROAD's extraction of the release database (``extract_parasitics`` with the platform's rules, read at both corners) gives the same 40 pins at SS and 22 at FF that sign-off lists, to the picosecond:

.. code-block:: text

   u_store.read_data_q[109]$_DFF_P_/SI   320.0000  360.0386  -40.0386 (VIOLATED)
   u_store.store_data[83]$_DFF_P_/QN     320.0000  357.2708  -37.2708 (VIOLATED)
   _52815_/A1                            320.0000  330.9251  -10.9251 (VIOLATED)

- Net ``_07260_``, driven by the QN output of ``u_store.store_data[83]`` (SDFHx1, already LVT), with seven loads, the scan input of ``u_store.read_data_q[109]`` among them. The slew is 0.357 ns at the driver itself, so the register's output stage is too weak for the load.
- Net ``net9019``, driven by ``place9020`` (BUFx6f, LVT), a buffer that placement repair inserted. It drives 94 A1 pins of AO222x2 cells inside a box of 16.3 um by 11.1 um, and 32 of them are over at SS. The buffer's own output slews 0.157 ns; the far pins see 0.331 ns, so the routed wire to the 94 pins (21.1 fF of wire, 47.6 fF of pins at SS) doubles the slew on its way.

Global routing repaired slew 10% inside the limit on its estimated parasitics (``SLEW_MARGIN`` 10 in ``flow/route_layers.tcl``) and found 4 nets to mend. Both nets passed that repair, so the estimate read them at least 15% (``net9019``, 0.331 ns) and 24% (the register's net, 0.357 ns) below the extracted slew.

Repairs that keep the wires
---------------------------

A cell swapped for its twin of another threshold voltage keeps its footprint and pin shapes, so no wire changes. Each trial below ran on the release database with the release run's extraction, in OpenROAD:

==============================================================  ================  ========================
Change                                                          Pins over (both)  Worst on ``net9019``
==============================================================  ================  ========================
none (release database)                                         40                330.9 ps
``u_store.store_data[83]`` LVT to SLVT                          32                330.9 ps
and ``place9020`` LVT to SLVT                                   21                324.5 ps
and its input's inverter ``_52416_`` (INVx4) RVT to LVT, SLVT   21                324.5 ps
==============================================================  ================  ========================

The SLVT register clears its own net (hold slack on its pins 24.5 ps at FF after the swap). The buffer's net stays over: the faster buffer takes 6.4 ps off, and a faster inverter ahead of it (input slew 99.6 ps) takes nothing more, since the wire's delay, not the driver's, makes most of the slew. Faster loads would not help either, since the A1 pin of AO222x2 grows from 0.506 fF (RVT) to 0.526 fF (LVT) and 0.547 fF (SLVT) at SS. The net needs its load split, and that changes wires.

The ECO stage now makes the first kind of swap itself (``slew_vt_swap`` in ``flow/vt_swap.tcl``): a driver goes to the next faster twin, and then the next, only where the swap alone clears every pin of its net and leaves 3 ps of hold slack on the cell. On the release database it swapped the register and left the buffer, as the table shows.

A rewiring ECO
--------------

The ECO stage's buffers need the incremental detailed route that had not converged (runs/eco_stage.rst). Its trials had extracted the wires in the same session before routing, and extraction drops the router's patches from the session's wires, so the stage was split in two sessions: ``flow/eco.tcl`` extracts, repairs and writes a change list, and ``flow/eco_route.tcl`` makes the list on a fresh copy of the route stage's database, which is never extracted before it is written. One run with ``ECO_REWIRE=1`` on the release database (4 threads):

.. code-block:: text

   eco: change list: 23 cells of another master, 11 added, 0 removed, 22 nets with changed pins
   eco: 11 cells added, 0 resized, 0 removed, 57255 locked for legalization
   eco: 11 cells moved by legalization, 25.49 um in all, 4.75 um at most
   eco: 11 nets reopened, 11 new nets
   eco: detailed route attempt 1, 70 nets to route

The 11 cells are one BUFx24 that ``repair_design`` put on ``net9019`` (it takes 87 of the 94 loads) and 10 hold buffers. The router's first pass then grew to 11.2 GB within five minutes of starting, before its first progress line, and the run was stopped there, because the route stage's router ran beside it at 24 GB on a 47 GB machine. A later trial without extraction that kept every guide counted 282 violations at 30% of the first pass, where the trials with extraction had counted over 800,000, but redid the whole first pass (runs/eco_stage.rst, trial 8). Rewiring stays off by default (``ECO_REWIRE=1`` turns it on).

Repair at global route with a measured margin
---------------------------------------------

The margin that the estimate needs was measured on these two nets: at least 15% and 24%. Global routing now repairs slew 25% inside the limit (``SLEW_MARGIN`` 25; capacitance stays at 10%), which reaches both nets before any wire is drawn.

The run, in a fresh clone at commit 4148875 (the margin alone), took the results of the stages up to the clock tree from the release run's build, whose inputs are equal by content, and routed anew; the clone was then brought to commit 9630922 for the ECO stage and sign-off (runs/signoff_closure.rst):

==========================================  =======================  =======================
Figure                                      release run (10%)        this run (25%)
==========================================  =======================  =======================
Slew misses found at global route           4 nets, 7 buffers        17 nets, 28 buffers in 16
Global route: setup SS, hold FF             +0.5 ps, +14.0 ps        +0.5 ps, +14.0 ps
Hold buffers at global route                214                      214
Standard cells after global route           59,379                   59,400
Router passes to zero violations            6 (15,998 first)         7 (16,298 first)
Detailed route, wall time, peak memory      139 min, 30.0 GB         133 min, 30.8 GB
ECO stage, before any swap: slew misses     40                       0
``net9019``, worst pin at SS                0.331 ns                 0.293 ns
Register net ``_07260_``                    0.357 ns at the driver   two BUFx4f added at global route
==========================================  =======================  =======================

Global routing buffered the register's net (``wire16888`` and ``load_slew16889``). It did not touch ``net9019``: the same buffer drives the same 94 pins with the same output slew (0.156 ns against 0.157 ns), and the router laid the net differently, with 20.0 fF of wire in place of 21.1 fF, so that its far pins read 0.285 ns where they read 0.331 ns, and 0.293 ns at worst. The net meets the limit by 8% on this run's routing, and no repair step holds it there: a routing that lays it as the release run did would bring it back over.
