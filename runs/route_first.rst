First routing of the placed design
==================================

The routing stages (``flow/route.mk``) take the clock tree database of the run in ``clock_tree_sram_taps.rst`` through global routing with repair, detailed routing, filler cells and the final report to GDS. Signals are routed on M2 to M7 and clocks on M4 to M7, so that M8 and M9 carry only the supply mesh.

Layer adjustments
-----------------

M2 carries the pin access of every row in ASAP7, because M1 is not a routing layer here. We compared the platform's flat adjustment of 0.25 with one that keeps half of M2 free for the detailed router, on the placed database and global routing alone:

================================  ==================  ==========================
Figure                            0.25 on M2 to M7    0.5 M2, 0.3 M3, 0.2 above
================================  ==================  ==========================
Overflow                          0                   0
Extra iterations to clear it      14                  14
Wire length                       841,958 um          835,033 um
Vias                              547,156             565,566
M2 / M3 usage                     26.5% / 35.1%       31.2% / 34.8%
Run time                          135 s               115 s
================================  ==================  ==========================

Both routed clean. We keep the second, which leaves the detailed router a third more free M2 at almost the same wire length.

Global routing
--------------

On the clock tree database the global router cleared its overflow in nine extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              533716        177173           33.20%             0 /  0 /  0
   M3              985505        354551           35.98%             0 /  0 /  0
   M4              834289        274572           32.91%             0 /  0 /  0
   M5              947790        237080           25.01%             0 /  0 /  0
   M6              862465        185450           21.50%             0 /  0 /  0
   M7              861402         66518            7.72%             0 /  0 /  0
   Total          5025167       1295344           25.78%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 866007 um

With the global routes' parasitics the worst setup slack at the slow corner was -46.0 ps over 505 endpoints (u_peak.lines.address_q[2]), before repair.
Repair at global routing then took 13 minutes. It left nine endpoints failing setup in ``u_lanes.column[3].u_lane`` (``stage2_q``), where the kernel's second compressor stage meets the 11.4 um column pitch, and added 588 hold buffers.

==================================  ==================  ==================
Figure                              after the tree      after global route
==================================  ==================  ==================
Setup WNS, slow corner              -23.9 ps            -40.1 ps
Setup TNS, slow corner              -154.5 ps           -153.2 ps
Setup WNS, fast corner              +285.6 ps           +313.3 ps
Hold WNS, slow corner               +23.2 ps            +33.4 ps
Hold WNS, fast corner               +12.8 ps            +11.0 ps
Overflow                                                0
Standard cells (no taps or ties)    64,674              65,363
Cell area                           9,666.0 um2         9,720.2 um2
==================================  ==================  ==================

Both gates for detailed routing held (no overflow, and a slow-corner WNS better than -50 ps), so detailed routing was started on this database. The global routing stage took 29 minutes on six threads: pin access 8.3 minutes, routing 3.8, repair 14.

An intermediate congestion report of the router marked the inner corner of the L (177.3 um, 111.2 um) as the most crowded place, where the line-buffer write buses of ``u_peak`` pass the notch. The final routing has no overflow there.

The kit has no antenna rules and no diode cell, so the antenna repair after global routing and after detailed routing finds nothing to do (``GRT-0246``).

Detailed routing
----------------

Detailed routing stopped in its first iteration, 20.8 minutes into the stage (8 minutes of pin access, then 20% of the first iteration with no violation):

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_store.store_ram\[2\].u_sram.rd_out\[4\] in worker of routeBox ( 263340 0 ) ( 267330 3990 ).
   [ERROR DRT-0255] Maze Route cannot find path of net u_store.store_ram\[2\].u_sram.addr_in\[7\] in worker of routeBox ( 263340 79800 ) ( 267330 83790 ).
   [ERROR DRT-0255] Maze Route cannot find path of net net13994 in worker of routeBox ( 263340 71820 ) ( 267330 75810 ).
   Error: detail_route.tcl, 54 DRT-0255
   Elapsed time: 20:46.97[h:]min:sec. ... Peak memory: 22672584KB.

All eleven failing nets end on the east pin edge of store SRAM 2 (x = 263.5 um), in every routing box from y = 0 to 84 um. Three faults meet there.

- No SRAM pin lies on an M4 track. The M4 tracks run at 12 nm + 48 nm k, and the pins of every store SRAM sit 24 nm off them (the line buffers 18, 24 or 42 nm, which the router reports as ``DRT-0418`` and ``DRT-0419``). Each of the 267 signal pins of a store SRAM then needs an off-grid access.
- The pins are 24 nm squares on M4 at the macro's edge, inside the macro's M4 obstruction, so the access has to leave eastwards on M4. A VDD and VSS pair of M5 straps stands 2.4 um east of the edge (x = 265.9 and 266.1 um), with a via stack down to the rails of every row, which closes M4 there. The 1 um keep-out and 1.4 um of cells are all the room the pins get to turn up to M5 and M6.
- The write data, address and enables run to all four SRAMs, so nets such as ``net13994`` (``wd_in[118]``) cross SRAMs 1 and 2 above M4 and have to drop to the pin inside that strip.

We take the off-grid pins as the main cause, because they apply to every pin of the edge, but no run has yet shown that correcting them is enough. The fix belongs to the floorplan:

- Place each macro so that its pin centres fall on M4 tracks. For the store SRAMs that means y at a multiple of 48 nm, and y = 2.16 um is also on the row grid. The line buffers need their own offsets (+0.27 um for the middle pair, for example).
- Keep the core's M5 strap pairs at least one strap pitch (5.4 um) clear of a pin edge, or stop them short of the store channels.

We did not run detailed routing again within this work, so the routed database, the DRC count, fill, the final report and the GDS are still open.

==================================  ==============================
Stage                               Time on six threads
==================================  ==============================
Clock tree with repair              14.6 min
Global routing with repair          29.0 min
Detailed routing (stopped)          20.8 min, 22.7 GB peak
==================================  ==============================
