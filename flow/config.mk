export DESIGN_NAME = albion_hsu
export DESIGN_NICKNAME = albion_hsu
export PLATFORM = asap7

export FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_SCRIPTS)/..)

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/albion_hsu.sdc

# MACROS
MACRO_NAMES = fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# LIBRARIES AND CORNERS
# LVT first gives the flops and clock buffers; SLVT is kept for repair and must stay under 28% of cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) gives slow carry chains on ASAP7, and ABC maps them better.
export ADDER_MAP_FILE =
# FSM recoding is off, so that state registers keep their RTL encoding and names, which the
# sign-off check of registers against the RTL compares.
export SYNTH_ARGS = -noabc -nofsm
export ABC_CLOCK_PERIOD_IN_PS = 889
# Register arrays are mapped to flip-flops ahead of the memory passes, so that every flip-flop
# is named after its own array element and bit, as the RTL check expects.
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl

# STAGES
# Settings of the later stages live in their own files, so that a change there redoes no synthesis.
include $(FLOW_SCRIPTS)/floorplan.mk
include $(FLOW_SCRIPTS)/place.mk
include $(FLOW_SCRIPTS)/cts.mk
include $(FLOW_SCRIPTS)/route.mk
