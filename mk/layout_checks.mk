# LAYOUT CHECKS
# Each reads a stage's database or GDS as it stands and fails when that is missing,
# so none of them starts a flow stage.
PYTHON_EXE ?= python3
LAYOUT_CHECKS := build/checks/$(FLOW_VARIANT)

UPPER_METAL_GDS ?= $(RESULTS)/6_final.gds
UPPER_METAL_TEST_GDS ?= $(or $(wildcard $(RESULTS)/6_final.gds),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds)
VT_ODB ?= $(RESULTS)/6_final.odb
VT_TEST_ODB ?= $(RESULTS)/3_place.odb
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(wildcard $(basename $(CLOCK_ODB)).spef)
CLOCK_TEST_ODB ?= $(RESULTS)/3_place.odb
# Without a SPEF the clock wires are estimated on M5, as the tree stage estimates them.
CLOCK_WIRE_LAYER ?= M5
CLOCK_CORNERS := slow fast typical

.PHONY: layout-checks check-upper-metal check-upper-metal-test check-vt check-vt-test clock-report clock-report-test

layout-checks: check-upper-metal check-upper-metal-test check-vt check-vt-test clock-report clock-report-test

check-upper-metal:
	$(PYTHON_EXE) scripts/checks/upper_metal.py $(UPPER_METAL_GDS) --platform $(PLATFORM_DIR)

check-upper-metal-test:
	$(PYTHON_EXE) scripts/checks/upper_metal.py $(UPPER_METAL_TEST_GDS) --platform $(PLATFORM_DIR) \
	  --self-test $(LAYOUT_CHECKS)/upper_metal_test

check-vt:
	VT_ODB=$(VT_ODB) openroad -exit -no_splash scripts/checks/vt_mix.tcl

check-vt-test:
	scripts/checks/vt_mix_test.sh $(VT_TEST_ODB) $(LAYOUT_CHECKS)/vt_mix_test

# One corner a session, as sign-off loads them. Every corner runs before the verdict.
clock-report:
	@mkdir -p $(LAYOUT_CHECKS)
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  rm -f $(LAYOUT_CHECKS)/clock_$$corner.rpt; \
	  CLOCK_CORNER=$$corner CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) \
	    CLOCK_PLATFORM=$(PLATFORM_DIR) \
	    CLOCK_REPORT=$(LAYOUT_CHECKS)/clock_$$corner.rpt \
	    openroad -exit -no_splash scripts/checks/clock_report.tcl > $(LAYOUT_CHECKS)/clock_$$corner.log 2>&1 || failed=1; \
	  cat $(LAYOUT_CHECKS)/clock_$$corner.rpt 2>/dev/null || tail -5 $(LAYOUT_CHECKS)/clock_$$corner.log; \
	done; \
	exit $$failed

clock-report-test:
	scripts/checks/clock_report_test.sh $(CLOCK_TEST_ODB) $(LAYOUT_CHECKS)/clock_report_test
