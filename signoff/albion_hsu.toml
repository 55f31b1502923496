include = "signoff/albion_hsu.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/albion_hsu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/albion_hsu.sdc"]

[files]
synth = "build/flow/results/asap7/albion_hsu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/albion_hsu/base/6_final.odb"
gds = "build/flow/results/asap7/albion_hsu/base/6_final.gds"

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
