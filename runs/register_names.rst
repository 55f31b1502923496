Register names after synthesis
==============================

The whole sign-off run on the global-routed database (runs/signoff_grt.rst) failed the ``rtl`` check with 840 of 9,187 registers whose next states differed from the RTL. The bench passed on both netlists and ``equiv`` passed, so we looked for a naming fault before a logic fault.

Cause
-----

The check matches the netlist's flip-flops to the RTL's registers by name. Its list of unproved points held pairs such as these:

.. code-block:: text

   only in the final netlist: u_regs.threshold_active_q[0][16]
   only in the RTL: u_regs.threshold_active_q[1][0]
   only in the RTL: u_lanes.column_q[7][2]
   differs registers u_merge.merge_carry_q[0][10]

The front end turns an unpacked register array that is only ever indexed (``threshold_active_q [ROWS]``, ``merge_carry_q``, ``row_q``, ``column_q``, ``window_q`` and others) into a memory. The memory passes inside Yosys's ``synth`` then pack neighbouring elements into one wide word, ``memory_map`` names each word after its first element, and the flow's register renaming gives every flip-flop that word's name and bit. So element 1, bit 0 of ``threshold_active_q`` came out as ``threshold_active_q[0][16]``. Registers that the check could not match start from unrelated states in its random runs, and every register that reads them differs. A small Yosys run of one such array confirmed it: without the widening the flip-flops carry ``q[r][b]``.

Fix
---

``flow/synth.tcl`` wraps the stock synthesis script without changing it. Before the fine part of ``synth`` it collects the memories, runs the stock size check on them, and maps them to flip-flops, so each flip-flop keeps its own element and bit. A first try that named every bit early and kept the name in an attribute also passed the check, but it stopped the state machines from being re-encoded and was dropped.

==============================  ======================  =======================
Figure                          Before                  After
==============================  ======================  =======================
rtl check, registers            840 of 9,187 differ     9,513 of 9,513 proved
rtl check, clocks and resets    9,011 of 9,011          9,331 of 9,331
Synthesized cells               50,728                  50,485
Area with macros                21,756.1 um2            21,748.5 um2
Flip-flops                      9,326                   9,326
Sliced registers placed         2,544                   2,544
==============================  ======================  =======================

The check was run alone on the synthesized database (``signoff run --only rtl``). Names that the constraints, the crossings of the sign-off configuration, the scan scripts and ``flow/slices.tcl`` use match the same flip-flops as before, and ``make ci-flow`` passes. The cell count moved by 243 because the memory passes no longer see these arrays. The check proves the new netlist equal to the RTL, and the whole run of runs/signoff_final.rst repeats it on the final netlist.
