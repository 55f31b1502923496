# GLOBAL ROUTE
# Signals stay on M2 to M7. M8 and M9 carry the supply mesh only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
# M2 holds the pin access of every cell row, so half of it is kept from global routing to leave
# the detailed router room there. The upper layers are adjusted less than the platform's 0.25.
export ROUTING_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_timing.tcl

# DETAILED ROUTE
# The router runs until it is clean. Once few violations are left, it reroutes only the tiles
# that hold them and skips a pass that changed nothing since the last, so a stall costs little;
# the end iteration is a ceiling against a stall that never ends. Antennas are repaired at
# global routing only, because each repair after detailed routing is another pass of the router.
export DETAILED_ROUTE_END_ITERATION = 30
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ANTENNAS
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# FINAL REPORT
# The platform leaves M8 and M9 without resistance, which stops the drop analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl
export GDS_ALLOW_EMPTY = fakeram.*
