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

# REPAIR AFTER THE TREE
# The port budgets follow the tree, so the constraints are read again once it is built and the
# stock repair of this stage is replaced by the one in cts.tcl.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export CLOCK_TREE_SDC = $(PROJECT_DIR)/constraints/albion_hsu.sdc
export HOLD_SLACK_MARGIN = 15

# The stock metrics report of each stage takes minutes here. The hooks print their own figures.
export SKIP_REPORT_METRICS = 1
