export SOVA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = sova_dec
export DESIGN_NICKNAME = sova_dec
export PLATFORM = asap7
export PLATFORM_DIR = $(SOVA_ROOT)/build/platform/asap7_7m
export WORK_HOME ?= $(SOVA_ROOT)/build/flow
export FLOW_VARIANT ?= main

# SOURCES
VERILOG_FILES ?= $(addprefix $(SOVA_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SOVA_ROOT)/design.json"))["files"]))'))
export VERILOG_FILES
export SDC_FILE = $(SOVA_ROOT)/flow/sova_dec.sdc
# ORFS unsets SDC_FILE after synthesis, so the clock-tree stage reads the SDC again
# from SOVA_SDC. Its port delays need the tree, and it sources constraints/ relative
# to the repository root, where make runs.
export SOVA_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# CORNERS
# Synthesis maps at the slow corner. Repair loads both corners, and the fakeram has a
# single view, so it is listed in each.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT SLVT

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) and ABC's generic pass give slow carry chains at
# this size, so both are left out and the flops are mapped without DFFHQx4, which has
# no scan twin. DONT_USE_CELLS is passed on make's command line by the Makefile,
# because the platform overwrites it here.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# FLOORPLAN
# The core is sized from the synthesised netlist in the floorplan's first hook, and
# the pins are placed there too, which also keeps the flow's own pin placer out.
export SOVA_UTILIZATION = 0.46
export SOVA_ASPECT = 0.5
export SOVA_MARGIN = 1.08
# The outline was set from the first netlist that reached placement (RTL 1b1ba82).
export SOVA_CORE_SIZE ?= 213.840 106.920
export PRE_FLOORPLAN_TCL = $(SOVA_ROOT)/flow/core_size.tcl
export FOOTPRINT_TCL = $(SOVA_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(SOVA_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(SOVA_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(SOVA_ROOT)/flow/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SOVA_ROOT)/flow/scan_stitch.tcl
export SOVA_SCAN_CHAINS = 8
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20

export SKIP_REPORT_METRICS ?= 0
