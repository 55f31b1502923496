# PLACEMENT
export PLACE_DENSITY = 0.55
# The routability loop never reached its target here (15% of tiles over in its estimate), took
# ten minutes, and twice ended in a diverged placement. Timing-driven placement stays on.
export GPL_ROUTABILITY_DRIVEN = 0
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
