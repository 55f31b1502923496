# PHYSICAL FLOW
# ORFS runs from its own install with this project's configuration. Each stage is redone when the
# content of its inputs changes (flow/run_stage.sh keeps one hash per stage).

PROJECT_ROOT := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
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

NETLIST_INPUTS = $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/synth.tcl
SYNTH_INPUTS = constraints/albion_hsu.sdc
FLOORPLAN_INPUTS = flow/floorplan.mk flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl \
	flow/macros.tcl flow/pdn.tcl flow/slices.tcl
PLACE_INPUTS = flow/place.mk flow/global_place_done.tcl flow/scan_stitch.tcl flow/supplies.tcl flow/place_repair.tcl

.PHONY: netlist synth floorplan place ci-flow ci-flow-fails check-floorplan check-floorplan-fails place-picture place-timing

netlist:
	$(STAGE) netlist $(FLOW_STAMPS) $(FLOW_RESULTS)/1_2_yosys.v "$(NETLIST_INPUTS)" "" -- \
		$(ORFS) do-yosys-canonicalize do-yosys

# The SDC only enters the database here, so a change to it redoes no Yosys run.
synth: netlist
	$(STAGE) synth $(FLOW_STAMPS) $(FLOW_RESULTS)/1_synth.odb "$(SYNTH_INPUTS)" "netlist" -- \
		sh -c 'cp constraints/albion_hsu.sdc $(FLOW_RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth'

# The scan swap recreates every flop, which drops the flops that the SDC's crossing exceptions
# name, so placement and later stages read the committed SDC rather than the one written here.
floorplan: synth
	$(STAGE) floorplan $(FLOW_STAMPS) $(FLOW_RESULTS)/2_floorplan.odb "$(FLOORPLAN_INPUTS)" "synth" -- \
		sh -c '$(ORFS) do-floorplan && cp constraints/albion_hsu.sdc $(FLOW_RESULTS)/2_floorplan.sdc'

place: floorplan
	$(STAGE) place $(FLOW_STAMPS) $(FLOW_RESULTS)/3_place.odb "$(PLACE_INPUTS)" "floorplan" -- \
		$(ORFS) do-place

# CI: through placement, then the flow's own checks on the global placement in the functional
# mode. The flow's own mode leaves scan_en untimed, and in shift mode OpenSTA passes no edge
# through a clock gate whose test enable is held at 1, so both would list endpoints that
# sign-off times; signoff run --early judges the shift mode.
ci-flow: place
	SIGNOFF_MODE=func $(ORFS) CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb \
		RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks run
	! grep -E "STA-[0-9]+\] [a-z ]+ '.*' not found" $(FLOW_LOGS)/ci_checks.log
	grep -q '^CI-FLOW PASS' $(FLOW_LOGS)/ci_checks.log

check-floorplan: place
	openroad -python -exit scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.odb

check-floorplan-fails: place
	tests/check_floorplan_fails.sh $(FLOW_RESULTS)/3_place.odb

ci-flow-fails: ci-flow
	FLOW_HOME=$(FLOW_HOME) tests/ci_flow_fails.sh $(FLOW_RESULTS)/3_3_place_gp.odb

# The sliced-register placement as a step of its own: a floorplanned database with its macros,
# rows and taps placed and the sliced registers not yet placed goes in (by default the floorplan
# stage's database before the supply grid, from make floorplan), and the site list and the
# database come out. slices-check compares that site list with the floorplan stage's own.
SLICES_ODB ?= $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb
SLICES_OUT ?= build/slices
.PHONY: slices slices-check
slices:
	SLICES_ODB=$(SLICES_ODB) SLICES_OUT=$(SLICES_OUT) openroad -exit -no_init flow/slices_step.tcl
slices-check: slices
	cmp $(SLICES_OUT)/sliced_registers.csv $(FLOW_RESULTS)/sliced_registers.csv

# Layout picture and timing of the placed database, into the flow's reports.
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/albion_hsu/base

place-picture: place
	openroad -python -exit flow/picture_shapes.py $(FLOW_RESULTS)/3_place.odb \
		$(FLOW_RESULTS)/sliced_registers.csv $(FLOW_REPORTS)/3_place_shapes.json
	python3 flow/picture.py $(FLOW_REPORTS)/3_place_shapes.json $(FLOW_REPORTS)/3_place.png

place-timing: place
	$(ORFS) REPORT_ODB=$(FLOW_RESULTS)/3_place.odb RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl \
		RUN_LOG_NAME_STEM=3_place_timing run
	$(ORFS) REPORT_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl \
		RUN_LOG_NAME_STEM=3_3_place_gp_timing run

# CLOCK TREE, ROUTING AND GDS
CTS_INPUTS = flow/cts.mk flow/cts_prepare.tcl flow/cts.tcl flow/port_registers.tcl
ROUTE_INPUTS = flow/route.mk flow/route_layers.tcl flow/route_timing.tcl
FINAL_INPUTS = flow/route.mk flow/final_layers.tcl flow/final_timing.tcl

.PHONY: cts route eco final gds final-picture routing-picture

cts: place
	$(STAGE) cts $(FLOW_STAMPS) $(FLOW_RESULTS)/4_cts.odb "$(CTS_INPUTS)" "place" -- \
		$(ORFS) do-cts

# Detailed routing takes most of the flow's time and runs alone, so routing and the ECO stage get
# more threads. A thread count gives the same result on every run, so it is fixed here.
ROUTE_CORES = 12

route: cts
	$(STAGE) route $(FLOW_STAMPS) $(FLOW_RESULTS)/5_3_fillcell.odb "$(ROUTE_INPUTS)" "cts" -- \
		$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_1_grt do-5_2_route do-5_3_fillcell

# Timing ECO on the routed database in two sessions: flow/eco.tcl reads the extracted timing and
# writes a change list, flow/eco_route.tcl makes it on the route stage's database and reroutes
# what it touched. ORFS's run target ends with tee, so each session passes only on its last line.
ECO_INPUTS = flow/eco.tcl flow/eco_route.tcl flow/eco_common.tcl flow/vt_swap.tcl flow/port_registers.tcl \
	flow/outline.tcl
eco: route
	$(STAGE) eco $(FLOW_STAMPS) $(FLOW_RESULTS)/5_route.odb "$(ECO_INPUTS)" "route" -- \
		sh -c '$(ORFS) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run && \
		grep -q "^eco: changes written" $(FLOW_LOGS)/5_4_eco.log && \
		$(ORFS) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route run && \
		grep -q "^eco: done" $(FLOW_LOGS)/5_4_eco_route.log'

# The ECO stage writes 5_route.odb and its SDC, which the final stage takes.
final: eco
	$(STAGE) final $(FLOW_STAMPS) $(FLOW_RESULTS)/6_final.gds "$(FINAL_INPUTS)" "eco" -- \
		$(ORFS) do-final do-gds

gds: final

# Layout picture of the final database, into the flow's reports.
final-picture: final
	openroad -python -exit flow/picture_shapes.py $(FLOW_RESULTS)/6_final.odb \
		$(FLOW_RESULTS)/sliced_registers.csv $(FLOW_REPORTS)/6_final_shapes.json
	python3 flow/picture.py $(FLOW_REPORTS)/6_final_shapes.json $(FLOW_REPORTS)/6_final.png

# The router's view of the final database, drawn by OpenROAD's GUI without a display.
routing-picture: final
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(FLOW_RESULTS)/6_final.odb PICTURE_PNG=$(FLOW_REPORTS)/6_final_routing.png \
		openroad -no_init -exit flow/routing_picture.tcl


# FUNCTION AND SIGN-OFF
# signoff empties its --out folder, so every target has its own.
SIGNOFF_CONFIG = signoff/albion_hsu.toml
SIGNOFF_OUT = build/signoff
SIGNOFF_CORES ?= 4
# The early run comes after the function checks in CI, so it takes most of the machine.
EARLY_CORES ?= 12

.PHONY: test ci model-test cases bench function bench-fails bench-lanes8 early

test: ci

ci:
	scripts/ci.sh

model-test:
	python3 model/test_model.py

# The package's lane count goes to tests/cases, the other one to tests/cases/lanesN.
cases:
	python3 model/make_cases.py --lanes 6
	python3 model/make_cases.py --lanes 8

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
		--out $(SIGNOFF_OUT)/function
	$(MAKE) --no-print-directory bench-fails
	$(MAKE) --no-print-directory bench-lanes8

# The bench's own checks are seen failing on corrupted copies of a case.
BENCH_BINARY = build/bench_fails/obj/Valbion_hsu_tb
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

bench-fails:
	mkdir -p build/bench_fails
	verilator --binary --timing -Wno-fatal -Irtl $(RTL_FILES) tb/models/*.v tb/albion_hsu_tb.sv \
		--top-module albion_hsu_tb -Mdir build/bench_fails/obj -j 4 > build/bench_fails.log 2>&1
	tests/bench_fails.sh $(BENCH_BINARY)

# Eight lanes: the same runs against the eight-lane cases, with LANES set on the command line.
LANES8_BINARY = build/bench_lanes8/obj/Valbion_hsu_tb
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")

bench-lanes8:
	mkdir -p build/bench_lanes8
	verilator --binary --timing -Wno-fatal -DHSU_LANES=8 -Irtl $(RTL_FILES) tb/models/*.v tb/albion_hsu_tb.sv \
		--top-module albion_hsu_tb -Mdir build/bench_lanes8/obj -j 4 > build/bench_lanes8/build.log 2>&1
	@status=0; for run in $(BENCH_RUNS); do \
		log=build/bench_lanes8/$$run.log; \
		$(LANES8_BINARY) +test=$$run +cases=tests/cases/lanes8 +period_ns=0.889 > $$log 2>&1; \
		if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			echo "$$run: BENCH PASS"; \
		else \
			echo "$$run: BENCH FAIL"; grep -m 3 ERROR $$log; status=1; \
		fi; \
	done; exit $$status

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(EARLY_CORES) --out $(SIGNOFF_OUT)/early

# WHOLE SIGN-OFF
# Every stage to GDS, the signoff command and the project's own checks of what it does not measure.
# The own checks run whatever the verdict, and the target fails if either part fails.
.PHONY: signoff own-checks counter-clear-mutants

signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D work=$(FLOW_WORK) -j 6 --record --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks: final
	scripts/scan_shift_sim --netlist $(FLOW_RESULTS)/6_final.v --chains $(FLOW_RESULTS)/scan_chains.txt
	scripts/reset_sim --netlist $(FLOW_RESULTS)/6_final.v
	openroad -python -exit scripts/slvt_share.py $(FLOW_RESULTS)/6_final.odb
	openroad -python -exit scripts/check_floorplan.py $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/2_floorplan.odb \
		$(FLOW_RESULTS)/sliced_registers.csv

# Every mutant of the counter clear logic must make a register run of the bench fail, at both
# lane counts.
counter-clear-mutants:
	tests/counter_clear_mutants.sh
	LANES=8 tests/counter_clear_mutants.sh

# HAND-OFF VIEWS
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_STAGE ?= final
include $(PROJECT_ROOT)flow/views.mk
