# PHYSICAL FLOW
# ORFS runs from its own install with this project's configuration. Each stage is redone when the
# content of its inputs changes (flow/run_stage.sh keeps one hash per stage).

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_ARGS ?=
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/albion_hsu/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/albion_hsu/base
FLOW_STAMPS = $(FLOW_WORK)/stamps

# The platform sets DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=8 \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS)
STAGE = flow/run_stage.sh

NETLIST_INPUTS = $(sort $(wildcard rtl/*.sv)) flow/config.mk
SYNTH_INPUTS = constraints/albion_hsu.sdc
FLOORPLAN_INPUTS = flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl \
	flow/macros.tcl flow/pdn.tcl flow/slices.tcl
PLACE_INPUTS = flow/config.mk

.PHONY: netlist synth floorplan place ci-flow check-floorplan check-floorplan-fails

netlist:
	$(STAGE) netlist $(FLOW_STAMPS) $(FLOW_RESULTS)/1_2_yosys.v "$(NETLIST_INPUTS)" "" -- \
		$(ORFS) do-yosys-canonicalize do-yosys

# The SDC only enters the database here, so a change to it redoes no Yosys run.
synth: netlist
	$(STAGE) synth $(FLOW_STAMPS) $(FLOW_RESULTS)/1_synth.odb "$(SYNTH_INPUTS)" "netlist" -- \
		sh -c 'cp constraints/albion_hsu.sdc $(FLOW_RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth'

floorplan: synth
	$(STAGE) floorplan $(FLOW_STAMPS) $(FLOW_RESULTS)/2_floorplan.odb "$(FLOORPLAN_INPUTS)" "synth" -- \
		$(ORFS) do-floorplan

place: floorplan
	$(STAGE) place $(FLOW_STAMPS) $(FLOW_RESULTS)/3_place.odb "$(PLACE_INPUTS)" "floorplan" -- \
		$(ORFS) do-place

# CI: through global placement, then the flow's own checks on that database.
ci-flow: floorplan
	$(STAGE) global_place $(FLOW_STAMPS) $(FLOW_RESULTS)/3_3_place_gp.odb "$(PLACE_INPUTS)" "floorplan" -- \
		$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS) CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl \
		RUN_LOG_NAME_STEM=ci_checks run
	! grep -E 'STA-[0-9]+\].* not found' $(FLOW_LOGS)/ci_checks.log
	grep -q '^CI-FLOW PASS' $(FLOW_LOGS)/ci_checks.log

check-floorplan: place
	openroad -python -exit scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.odb

check-floorplan-fails: place
	tests/check_floorplan_fails.sh $(FLOW_RESULTS)/3_place.odb
