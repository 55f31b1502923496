# FLOORPLAN
# Bounding box of the L, derived in doc/floorplan.rst. The core sits four rows and twenty sites in.
export DIE_AREA = 0 0 290.412 181.44
export CORE_AREA = 1.08 1.08 289.332 180.36
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/slices.tcl
