include = "signoff/albion_hsu.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/albion_hsu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/albion_hsu.sdc"]

# The flow's work folder; a run can be judged in another one with -D work=FOLDER.
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/albion_hsu/base/1_2_yosys.v"
odb = "$work/results/asap7/albion_hsu/base/6_final.odb"
gds = "$work/results/asap7/albion_hsu/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# The kit ships only an empty stub for this macro.
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after synthesis and the chains are stitched in the layout"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q"]
reason = "register request, a level held by the four-phase handshake, into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_acknowledge_q", "u_regs.reset_flag_q"]
reason = "acknowledge and stretched core reset flag, levels, into two-flop synchronizers on cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.write_q", "u_regs.address_q", "u_regs.write_data_q"]
reason = "request fields, held from before the request rises until after it falls, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data_q"]
reason = "read data, held by the core while the acknowledge is high, captured on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in shift mode every flop takes its scan input, so neither reset input reaches a flop"
