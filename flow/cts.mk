# CLOCK TREE
# One BUFx12 tree per clock, with the clock gates' subtrees held to the same number of levels.
# The SRAMs are taken off the tree before it is built and tapped onto it afterwards.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
	-buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L

# Lead of each SRAM's clock pin over the earliest register that drives it, in ps. The macros
# need 50 ps of hold (55 with the derate of a typical-only view), which the lead covers. The
# fast minimum keeps 7 ps over the plan's 45 ps for the step from estimated to extracted wires.
export SRAM_LEAD_SLOW = 85
export SRAM_LEAD_FAST_MIN = 52

# Port registers further than this from the mean register arrival, in ps, move to another leaf.
# Sign-off's window is 44.45 ps either way, and the rest is kept for the step to extracted wires.
export PORT_MOVE_PS = 30

# REPAIR AFTER THE TREE
# The port budgets follow the tree, so the constraints are read again once it is built and the
# stock repair of this stage is replaced by the one in cts.tcl.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export CLOCK_TREE_SDC = $(PROJECT_DIR)/constraints/albion_hsu.sdc
# The flow's hold margin covers the step to extracted wires, measured at up to 14 ps away from
# the scan inputs and the store data registers, which get 10 ps more from the SDC.
export HOLD_SLACK_MARGIN = 14

# The stock metrics report of each stage takes minutes here. The hooks print their own figures.
export SKIP_REPORT_METRICS = 1
