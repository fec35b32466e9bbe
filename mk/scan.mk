# SCAN SHIFT
# The routed database by default. Any other database can be named, for example
# make check-scan SCAN_ODB=build/flow/results/asap7/sova_dec/main/3_place.odb
SCAN_ODB ?= $(wildcard $(RESULTS)/6_final.odb)
SCAN_JOBS ?= 4
SCAN_DIR := build/scan/$(FLOW_VARIANT)

.PHONY: check-scan check-scan-test

check-scan:
	@test -n "$(SCAN_ODB)" || { echo "SCAN FAIL: no $(RESULTS)/6_final.odb, and no SCAN_ODB given"; exit 1; }
	python3 scripts/checks/scan_shift.py --odb $(SCAN_ODB) --out $(SCAN_DIR)/shift --jobs $(SCAN_JOBS)

check-scan-test:
	@test -n "$(SCAN_ODB)" || { echo "SCAN FAIL: no $(RESULTS)/6_final.odb, and no SCAN_ODB given"; exit 1; }
	python3 scripts/checks/scan_shift.py --odb $(SCAN_ODB) --out $(SCAN_DIR)/self_test --jobs $(SCAN_JOBS) --self-test
