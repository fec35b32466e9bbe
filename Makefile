FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 6
FLOW_VARIANT ?= main

PLATFORM_DIR := build/platform/asap7_7m
RESULTS := build/flow/results/asap7/sova_dec/$(FLOW_VARIANT)
REPORTS := build/flow/reports/asap7/sova_dec/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
       $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")

export TMPDIR ?= /tmp

.PHONY: platform synth floorplan place cts route eco final early checks check-floorplan check-floorplan-test feeds check-feeds check-grid clean-flow

# TECHNOLOGY
platform: $(PLATFORM_DIR)/.built

build/flow/stamps/platform: FORCE
	@python3 scripts/flow/stamp.py $@ scripts/platform/build_platform.py

$(PLATFORM_DIR)/.built: build/flow/stamps/platform
	python3 scripts/platform/build_platform.py --target $(PLATFORM_DIR)
	touch $@

# FLOW STAGES
# Each stage runs only its own ORFS steps, and is redone when the content of its inputs
# changes, not their dates, so that a fresh checkout reuses a kept build folder.
RTL_FILES = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
SDC_FILES := flow/sova_dec.sdc constraints/common.sdc
STAMPS := build/flow/stamps/$(FLOW_VARIANT)
STAMP = python3 scripts/flow/stamp.py

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_3_fillcell.odb
eco: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

.PHONY: FORCE
FORCE:

$(STAMPS)/synth: FORCE
	@$(STAMP) $@ --text "$(DONT_USE)" scripts/platform/build_platform.py $(RTL_FILES) $(SDC_FILES) flow/config.mk flow/synth.tcl flow/synth_keep.tcl

$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	@$(STAMP) $@ $< flow/floorplan.mk flow/core_size.tcl flow/pins.tcl flow/scan_replace.tcl flow/macros.tcl flow/pdn.tcl

$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	@$(STAMP) $@ $< flow/place.mk flow/scan_stitch.tcl

$(STAMPS)/cts: $(STAMPS)/place FORCE
	@$(STAMP) $@ $< flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl flow/scan_outputs.tcl flow/port_balance.tcl

$(STAMPS)/route: $(STAMPS)/cts FORCE
	@$(STAMP) $@ $< flow/route.mk $(wildcard flow/route_*.tcl)

$(STAMPS)/final: $(STAMPS)/eco FORCE
	@$(STAMP) $@ $< $(wildcard flow/final_*.tcl)

$(RESULTS)/1_synth.odb: $(STAMPS)/synth | platform
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(STAMPS)/cts $(RESULTS)/3_place.odb
	$(ORFS) do-cts

# Routing stops at the filled database. The ECO stage (mk/eco.mk) reads it and writes
# 5_route.odb, which the final stage takes as the routed block.
$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell

# The final report's first hook swaps the flavour of clock leaf buffers whose edge misses
# the slew limit at TT after routing.
$(RESULTS)/6_final.gds: $(STAMPS)/final $(RESULTS)/5_route.odb
	$(ORFS) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/final_clock_slew.tcl do-finish do-gds

# CHECKS
early: $(RESULTS)/3_place.odb
	signoff run signoff/sova_dec.toml --early $(RESULTS)/3_place.odb

checks: check-floorplan check-floorplan-test check-feeds check-grid

check-floorplan: $(RESULTS)/3_place.odb
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(RESULTS)/3_place.odb \
	  openroad -exit -no_splash scripts/checks/floorplan_check.tcl

check-floorplan-test: $(RESULTS)/3_place.odb
	scripts/checks/floorplan_check_test.sh $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb \
	  build/flow/floorplan_check_test/$(FLOW_VARIANT)

feeds: $(RESULTS)/2_floorplan.odb
	python3 scripts/checks/feed_points.py --odb $(RESULTS)/2_floorplan.odb --write

check-feeds: $(RESULTS)/2_floorplan.odb
	python3 scripts/checks/feed_points.py --odb $(RESULTS)/2_floorplan.odb --check
	python3 scripts/checks/feed_points.py --odb $(RESULTS)/2_floorplan.odb --self-test

GRID_THREADS ?= 6
check-grid: $(RESULTS)/2_floorplan.odb
	python3 scripts/checks/grid_drc.py --odb $(RESULTS)/2_floorplan.odb --out build/flow/grid_drc/$(FLOW_VARIANT) \
	  --threads $(GRID_THREADS)

clean-flow:
	rm -rf build/flow/*/asap7/sova_dec/$(FLOW_VARIANT)

# SIGN-OFF
# The project's own layout checks run first, then the sign-off command on the same
# variant. SIGNOFF_ARGS takes --record or --release.
SIGNOFF_ARGS ?=
.PHONY: signoff own-checks
own-checks: final
	$(MAKE) --no-print-directory check-upper-metal check-vt clock-report check-scan views check-views

signoff: own-checks
	signoff run signoff/sova_dec.toml -D variant=$(FLOW_VARIANT) -j $(NUM_CORES) $(SIGNOFF_ARGS)

# HAND-OFF VIEWS AND LAYOUT CHECKS
include $(wildcard mk/*.mk)
