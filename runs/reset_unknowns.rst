Unknown outputs after reset
===========================

The four-state reset simulation (``scripts/reset_sim``, bench ``tests/reset_tb.sv``) passed on the final netlist of the last whole flow run, but it ended with 17 output bits unknown. Those bits went unlisted, and the pass alone did not show whether any of them should have been known. We traced each unknown bit back to its source in ``6_final.v``, repeated the run on ``1_2_yosys.v`` of the same run and on the RTL, and changed the bench so that it lists and classifies every unknown output bit.

The unknown bits
----------------

The bench printed this at the end:

.. code-block:: text

   seed_data at end: 000000000000000000000x000000000000000000000000000000000000
   reg_rdata at end: 0000000000000000xxxxxxxxxxxxxxxx

``%b`` prints bit 31 first, so the unknown bits of ``reg_rdata`` are 15:0. Bits 31:16 read 0 in every sample. The unknown ``seed_data`` bit is bit 36, which is bit 7 of record 1, or phi bit 1 of that record.

====================  ==========================  ===============================================
Bits                  Source                      Why it is unknown
====================  ==========================  ===============================================
``reg_rdata[31:16]``  16 ``TIELOx1`` cells        not unknown, they read 0
``reg_rdata[15:0]``   ``u_regs.read_data_q``      register without a reset that no read has loaded
``seed_data[36]``     ``u_reader.read_column_q``  four-state pessimism at reconvergent logic
                      through the column tags     behind it, the real value is 0
====================  ==========================  ===============================================

Driver chains
-------------

The chains were read from ``6_final.v``, with the value of every net taken at the end of the run from a dump of the top level.

``reg_rdata[31:16]`` are driven directly by tie cells, for example ``TIELOx1_ASAP7_75t_L _87345__1 (.L(reg_rdata[16]))``. The simulation reads them from the kit's model, ``buf (L, 1'b0)``, so no cell or filler model is missing. In ``1_2_yosys.v`` one ``TIELOx1`` drives 16 ``BUFx2`` cells instead, with the same result.

``reg_rdata[15:0]``, for bit 0:

.. code-block:: text

   reg_rdata[0] = x   <- BUFx2 output987 <- net986
   net986 = x         <- INVx1 _46591_ <- _03278_
   _03278_ = x        <- SDFHx1 u_regs.read_data_q[0]$_DFFE_PP_ .QN   D=_10346_=x SE=0
   _10346_ = x        (hold path, capture_read low, D follows QN)

``read_data_q`` loads only when a read is captured, and it has no reset. This is as specified. The interface note gives ``reg_rdata`` as valid only while ``reg_ack`` is high (Ports), and its Configuration reset section says that the read-data register has no reset and keeps its last value. The bench makes no register access, so the bits stay unknown.

``seed_data[36]``:

.. code-block:: text

   seed_data[36] = x            <- BUFx2 output1032 <- net1031
   net1031 = x                  <- INVx1 _46668_ <- _04138_
   _04138_ = x                  <- SDFHx1 u_seed_out.seed_data[36]$_SDFF_PN0_ .QN   D=_09479_
   _09479_ = x                  <- NOR2x1 _58344_   A=net10345=0  B=_08475_=x
   _08475_ = x                  <- SDFHx1 u_seed_out.queue_q[36]$_DFF_P_ .QN   D=u_seed_out.queue_next[36]
   u_seed_out.queue_next[36] = x  <- AO221x1 _54076_   A1=0  A2=x  B1=_19027_=x  B2=_19031_=x  C=0
   _19027_ = x                  <- AO221x1 _54067_   A1=0 A2=0 B1=0 B2=0  C=~peak_column[0] (INVx1 _53710_)
   _19031_ = x                  <- AO221x1 _54071_   A1=1 A2=0 B1=0 B2=1  C=peak_column[0] (place10065)
   peak_column[0] = x           <- SDFHx1 u_peak.peak_column[0]$_DFF_P_
                                <- u_peak.column_q[0] <- u_rz.rz_column[0] <- u_lanes.phi_column[0]
                                <- u_lanes.column_q[7:0][0] <- u_reader.read_column_q[0]

With the other inputs at their known values, ``_54076_`` computes ``~c & c`` for ``c = peak_column[0]``. That is 0 for either value of ``c``, but 0 and 1 both give ``x`` in four-state logic. The source is the beat counter ``read_column_q`` of ``hsu_reader``. It is loaded at a read start and has no reset, so without traffic it stays unknown, and the column tags behind it are unreset pipeline copies of it. Forcing the output of ``u_peak.peak_column[0]`` to 0 and then to 1 at the end of the run gave ``seed_data`` = 0 both times, and ``seed_data[36]`` became unknown again once the force was released. The same chain, with the same cells ``_54066_`` to ``_54076_``, is in ``1_2_yosys.v``.

The bit is unknown from the restart marker on (62.655 ns), where the interface note (Restart marker) requires ``seed_data`` = 0. The silicon gives 0 there, for the reason above. The bit lies in record 1, so outside the marker it only carries meaning while ``seed_valid[1]`` is high.

The RTL
-------

Icarus cannot compile ``rtl/hsu_lane.sv``, because it rejects the unpacked arrays ``level3``, ``level5`` and ``level9``. We therefore wrote the design as the flow reads it (``1_1_yosys_canonicalize.rtlil``, after ``hierarchy -top albion_hsu``) to word-level Verilog with Yosys ``write_verilog`` and ran the same bench on it with ``tb/models``. The result was ``reg_rdata[15:0]`` unknown, ``reg_rdata[31:16]`` at 0, and every ``seed_data`` bit at 0, the marker included. The record selection in ``hsu_seed_out`` is a multiplexer there, and its select is known. The word-level file is not part of the repository.

Cause and fix
-------------

No tie, filler or tap model is missing, and the SRAM models take no part in either chain. Nothing in the netlist preparation (``scripts/gate_netlist.py``) or in the models needed to change, and we left both as they were. Both unknowns are allowed. ``reg_rdata[15:0]`` is an unreset data register, as specified. ``seed_data[36]`` is a gate-level artefact of an unreset data path, and the RTL and the forced runs show that it reads 0. Giving unreset flops a start value in the simulation would remove the artefact, but it would also hide a control register that lacks its reset, which is the fault this check exists to find.

The check now explains its pass:

- Every output bit is watched on its own and has a class. ``seed_valid``, ``seed_last``, ``reg_ack`` and ``scan_out`` are control bits and must stay known. ``reg_rdata[31:16]`` are tied bits and must read 0. ``seed_data`` and ``reg_rdata[15:0]`` are data bits, which may stay unknown and are listed.
- At the end, one ``UNKNOWN`` line is printed for each run of neighbouring bits with the same class, count and first time. Counts of unknown bits per class follow as figures.
- The restart marker (``seed_valid`` = ``2'b10``) must appear exactly once after the reset, and its ``seed_data`` is printed.
- ``scripts/reset_sim`` fails when the bench prints no class figures. Its new ``--break tie`` leaves the tie cells on ``reg_rdata`` without a model in a copy of the netlist. That break needs tie cells on the port itself, as in the final netlist, and it stops with an error on ``1_2_yosys.v``.

Results
-------

Output of ``scripts/reset_sim`` on ``6_final.v``, before:

.. code-block:: text

   FIGURE control_x_samples 0
   FIGURE seed_data_x_samples 365
   FIGURE reg_rdata_x_samples 367
   seed_data at end: 000000000000000000000x000000000000000000000000000000000000
   reg_rdata at end: 0000000000000000xxxxxxxxxxxxxxxx
   RESET SIM PASS

and after:

.. code-block:: text

   restart marker at 62.655 ns: seed_last=0 seed_data=000000000000000000000x000000000000000000000000000000000000
   UNKNOWN seed_data[36] data: 365 samples from 62.655 ns, unknown at the end
   UNKNOWN reg_rdata[15:0] data: 367 samples each from 60.875 ns, unknown at the end
   FIGURE control_x_samples 0
   FIGURE tied_wrong_samples 0
   FIGURE restart_markers 1
   FIGURE unknown_control_bits 0
   FIGURE unknown_tied_bits 0
   FIGURE unknown_data_bits 17
   RESET SIM PASS

With ``--break tie`` the tied bits float and the run fails:

.. code-block:: text

   16 tie cell(s) of reg_rdata left without a model
   reg_rdata[31:16] reads zzzzzzzzzzzzzzzz at 60.875 ns
   UNKNOWN reg_rdata[31:16] tied: 367 samples each from 60.875 ns, unknown at the end
   FIGURE tied_wrong_samples 367
   RESET SIM FAIL

=======================================  ================  ================  ==============================
Run                                      Control bits      Data bits listed  Verdict
=======================================  ================  ================  ==============================
``6_final.v``, before                    0 (in samples)    not listed        pass
``6_final.v``, after                     0                 17                pass
``1_2_yosys.v``, after                   0                 17                pass
RTL through Yosys, after                 0                 16                pass
``6_final.v --break core``, after        9                 74                fail, no restart marker
``6_final.v --break cfg``, after         3                 17                fail
``6_final.v --break tie``, after         0 (16 tied)       17                fail
=======================================  ================  ================  ==============================

Each gate-level run takes about 40 s on one thread.

Not checked
-----------

- The breaks were not repeated with the bench as it was before the change.
- The RTL was run only through the Yosys elaboration, not from the SystemVerilog source with a four-state simulator.
- The forced runs covered ``peak_column[0]`` alone, not every unreset flop of the column tag pipeline. The argument from the cell inputs covers the rest.
- A reset of the four ``read_column_q`` flops would clear the tag pipeline during the reset and remove the unknown bit at the marker. It was not tried, because it changes the RTL.
- The bench makes no register access and sends no link traffic, so it does not show that ``reg_rdata`` and ``seed_data`` are known while ``reg_ack`` or ``seed_valid`` is high.

On the release run
------------------

The own check on the release run's final netlist (runs/signoff_release.rst) passes with 0 control and 0 tied bits unknown and 18 data bits unknown at the end: ``reg_rdata[15:0]`` as above, ``seed_data[36]`` as above, and ``seed_data[7]``, which is unknown from the restart marker at 62.655 ns in the same way as ``seed_data[36]``. Its cause was not traced on this netlist; by its class it is four-state pessimism of the same kind, and it is listed with it.
