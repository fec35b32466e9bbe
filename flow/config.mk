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
export SYNTH_CANONICALIZE_TCL = $(SOVA_ROOT)/flow/synth_keep.tcl

# CLOCK GATES
# flow/synth.tcl puts every set of at least 4 flops with one load enable behind an ICGx2
# whose SE takes scan_en. The port registers have a reset or no enable, so none is gated.
export SYNTH_SCRIPT = $(SOVA_ROOT)/flow/synth.tcl
export SOVA_CG_CELL = ICGx2_ASAP7_75t_L
export SOVA_CG_MIN_FLOPS = 4

export SKIP_REPORT_METRICS ?= 0

# LATER STAGES
# Each stage's settings are kept in a file of their own, so that an edit reruns the
# flow from that stage only.
include $(SOVA_ROOT)/flow/floorplan.mk
include $(SOVA_ROOT)/flow/place.mk
include $(SOVA_ROOT)/flow/cts.mk
include $(SOVA_ROOT)/flow/route.mk
