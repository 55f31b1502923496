include = ["signoff/albion_hsu.limits.toml", "signoff/albion_hsu_common.toml"]
name = "albion_hsu_eco"
# The release 1.1 sources with the counter clear patch applied, from make eco-source.
design = "build/eco/design.json"

[vars]
work = "build/flow"

# The ECO netlist is compared with the patched RTL as synthesized by itself.
[files]
synth = "$work/results/asap7/albion_hsu/counter_clear/1_2_yosys.v"
odb = "$work/results/asap7/albion_hsu/counter_clear/6_final.odb"
gds = "$work/results/asap7/albion_hsu/counter_clear/6_final.gds"

# START AND FROZEN VIEWS
# The function changes, so the netlist and its logic are not frozen.
[frozen]
start = "$work/results/asap7/albion_hsu/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO PLAN
# Twelve cells, four shared for the access and target decode and two for each counter, on fill
# sites. The nets rerouted are the 12 new ones, the 7 register nets that the decode reads and the
# 6 reset-tree nets that lose pins (runs/eco_counter_clear.rst).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "nets_rerouted"
max = 25
