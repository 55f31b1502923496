CI flow: the rail under the notch
=================================

The first full run of ``make ci-flow`` on the placed design failed on two counts.

.. code-block:: text

   CI-FLOW FAIL: check_setup: u_lanes.column[0].u_gate.gate/SE
   [WARNING PSM-0038] Unconnected shape on net VSS at (178.848um, 111.231um) - (178.956um, 111.249um), layer: M1.
   [WARNING PSM-0038] Unconnected shape on net VSS at (203.796um, 111.231um) - (203.904um, 111.249um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.
   CI-FLOW FAIL: 10135 problems

The 10,134 unconstrained endpoints were every SE pin. The check read the SDC in the flow's own mode, which takes all timing off ``scan_en`` (``place_convergence.rst``). It now reads it in the functional mode, where ``scan_en`` is held at 0. The shift mode cannot serve here: OpenSTA passes no edge through a clock gate whose test enable is held at 1, so 7,510 gated flops read as unclocked there, although sign-off times them. ``signoff run --early`` judges the shift mode instead.

The VSS shapes were the supply pins of the taps in the row just below the notch, east of its corner. That row's top rail lies on the notch's lower edge, half inside it, and pdngen cut it away along the notch's obstruction, so every cell in that part of the row would have had no VSS rail. ``flow/floorplan.tcl`` now ends that row at the notch's x as well, which cost two taps and two endcaps and 0.27 um of row height under the notch.

To see the check fail on a bad constraint, ``make ci-flow-fails`` runs it with a copy of the SDC that names a register that does not exist:

.. code-block:: text

   [WARNING STA-0349] instance 'u_regs.no_such_register*' not found.
   the CI flow check fails on a constraint that matches nothing

============================================  ==========  ==========
Figure                                        before      after
============================================  ==========  ==========
Unconnected supply shapes (VSS)               6           0
Unconstrained endpoints, functional mode      0           0
Taps and endcaps                              5,725       5,721
CI flow result                                FAIL        PASS
============================================  ==========  ==========

The first placement's database, before ``flow/supplies.tcl`` existed, also fails this check, with 12,091 supply pins of repair buffers off their nets (``place_constraints.rst``).
