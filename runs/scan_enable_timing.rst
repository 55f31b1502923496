Scan enable timing across the two clocks
========================================

``scan_en`` reaches the scan flops and clock gates of both clock domains: about 9,370 pins clocked by ``core_clk`` and 61 by ``cfg_clk``. In shift mode it is no longer held by case analysis, and it carries the locked input budget of 40% of the 10 ns shift period against each clock (``set_input_delay -add_delay``). Every pin is therefore reached from both clocks' budgets, and the paths from one clock's budget to the other domain's pins are paths between clocks, which sign-off's ``constrained`` check wants timed or bounded. Four forms of the constraints were run through ``signoff run --early`` on the placed database of a CI run at commit c5a96ce, and the third also through OpenSTA on the same database at SS:

====  ==========================================================  =================================================================
Form  Cross-domain paths through ``scan_en``                       Result
====  ==========================================================  =================================================================
1     ``set_false_path`` in both directions                        ``constrained`` fails in shift: no bound on the paths to 61 cfg_clk pins and 9,372 core_clk pins
2     ``set_max_delay -ignore_clock_latency 10000`` and hold cut   ``sdc`` fails in both modes: a maximum delay of 10 ns against the limits' 0.889 ns
3     ``set_max_delay -ignore_clock_latency 889`` and hold cut     ``constrained`` and ``sdc`` pass, but the bound counts the 4,000 ps input budget: -4,034 ps at SS to ``u_merge.fifo_q[1][373]``
4     setup timed at the clocks' periods, hold cut                 ``constrained``, ``exceptions`` and ``sdc`` pass
====  ==========================================================  =================================================================

Form 4 is in the constraints. Both clocks shift at 10 ns, so a cross-domain setup check is an ordinary one period check; on the placed database its worst slack was above 5 ns. The hold check is cut across the domains only: each clock's minimum budget counts from that clock's mean arrival, and read against the other domain's tree, which is about 240 ps shorter for ``cfg_clk``, it would ask for a hold time that the chip does not give. Each domain's own hold check at its own pins stays. The flow keeps the 10 ns bound from the pin (``set_max_delay -from [get_ports scan_en]``), which the limits do not see because sign-off's modes do not read it.
