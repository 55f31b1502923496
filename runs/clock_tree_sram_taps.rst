Clock tree with early SRAM clocks
================================

The clock tree stage (``flow/cts.mk``) builds one BUFx12 tree per clock with the clock gates' subtrees held to the same number of levels (``-balance_levels``), and times the tree against M5 wires. The ten SRAMs are taken off ``core_clk`` before the tree is built and tapped onto it afterwards by ``flow/cts.tcl``, which then reads the constraints again with the tree in place and repairs setup and hold at both corners. All runs below start from the placement of 17:35 (65,116 instances), copied into the stage's own work area.

Constraints read at the tree
----------------------------

The first run that reached repair reported a worst setup slack of -4,788 ps on the register port:

.. code-block:: text

   Startpoint: reg_wdata[4] (input port clocked by cfg_clk)
   Endpoint: u_regs.write_data_q[4]$_DFFE_PP_
   Path Group: path delay
    889.0  889.0   max_delay
          -4788.4   slack (VIOLATED)

The SDC written with that placement still held a ``set_max_delay 889 -from [get_clocks cfg_clk]`` without ``-to``, left over from the crossing exceptions that the scan swap had emptied (see the record of the first placement). The committed SDC reads the exception correctly, so the stage now starts from the committed SDC, as the placement stage does, and the path is timed against the 10 ns period (4,050 ps of slack).

SRAM taps
---------

The tree builder reached 9,937 registers with 367 ps of mean insertion at the slow corner. The SRAMs need to be clocked at least 45 ps ahead of the registers that drive them at the fast corner and about 75 ps at the slow corner. We tried three ways of hanging them back on the tree.

- Connecting each macro's buffer straight to a tree net. The upper nets of ``core_clk`` are 30 to 40 ps apart, and a tap far from a net's pins adds a long stub that slows every other sink of that net. Four rounds moved the leads between -44 and +146 ps without settling.
- A chain of delay buffers beside the nearest tree buffer, fed from a net above it. Chains that shared an upper net still loaded it with their stubs, and after eight rounds two store SRAMs were clocked 30 to 46 ps late.
- A chain that starts beside the driver of its tap net and drives its own wire to the macro. The tree then sees one more input pin per macro and nothing else, each chain's delay depends only on its own length, and the leads settled in four rounds.

The last is what ``flow/cts.tcl`` does. Each round estimates the parasitics once (10 s) and measures all ten chains. The leads after repair, against the earliest register that drives each macro and against the mean register, were:

==================================  ==========  ==========  ==========  ==========
Macro                               slow, ps    fast, ps    slow, ps    fast, ps
                                    (earliest)  (earliest)  (mean)      (mean)
==================================  ==========  ==========  ==========  ==========
``u_peak.lines.buffer[0]``          98.2        60.6        111.0       69.3
``u_peak.lines.buffer[1]``          79.2        52.0        92.0        60.7
``u_peak.lines.buffer[2]``          89.4        57.0        102.2       65.7
``u_rz.lines.buffer[0]``            68.8        41.8        95.8        57.7
``u_rz.lines.buffer[1]``            90.4        58.1        117.5       73.9
``u_rz.lines.buffer[2]``            88.7        58.1        115.7       74.0
``u_store.store_ram[0]``            93.0        56.9        106.7       67.2
``u_store.store_ram[1]``            85.3        51.7        99.0        61.9
``u_store.store_ram[2]``            86.6        47.6        100.3       57.9
``u_store.store_ram[3]``            97.9        51.8        111.6       62.0
==================================  ==========  ==========  ==========  ==========

``u_rz.lines.buffer[0]`` misses the 45 ps at the fast corner against its earliest driver by 3.2 ps. Its chain is one stage long on its tap, so a shorter chain needs a tap one level further up. That move did not happen in the six rounds and is still open.

Tree and repair
---------------

==========  ======  ==========  ==========  ==========  ==========
Clock       Corner  Sinks       Mean, ps    Max, ps     Skew, ps
==========  ======  ==========  ==========  ==========  ==========
core_clk    slow    9,937       369.8       409.6       76.0
core_clk    fast    9,937       228.2       259.2       52.3
cfg_clk     slow    63          91.4        92.8        3.1
cfg_clk     fast    63          53.7        55.1        2.7
==========  ======  ==========  ==========  ==========  ==========

Skew is the spread of all register latencies of the clock. The 581 core registers and 51 configuration registers on port paths lie at most 33.1 ps from their clock's mean, against the 44.5 ps that sign-off allows on ``core_clk``.

==================================  ================  ================
Figure                              before repair     after repair
==================================  ================  ================
Setup WNS, slow corner              -197.5 ps         -23.9 ps
Setup TNS, slow corner              -21,994.8 ps      -154.5 ps
Setup WNS, fast corner                                +285.6 ps
Hold WNS, slow / fast corner                          +23.2 / +12.8 ps
Endpoints failing setup             548               7
Hold buffers                                          2,987
==================================  ================  ================

The worst remaining setup path ends at ``u_lanes.column[3].u_lane.stage2_q[23]``. Before repair the worst one ran from ``u_merge.port_first_q[0]`` to ``u_merge.link_count_q[3][0]``, whose launch register was clocked 81 ps later than the capture register. The stage took 14.6 minutes on six threads, of which the tree took 30 s, the tap rounds about 3 minutes and repair 6.7 minutes.

.. image:: clock_tree_sram_taps.png

Clock buffers, clock gates and the SRAM chains are drawn in red over the cells in grey. The lane columns' gated subtrees stand as the red strings along the array, and the SRAM chains start near the root buffers south of the array.
