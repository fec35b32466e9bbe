# POWER ESTIMATE
# The workload of the top-level bench runs on the netlist of a database before routing,
# and OpenROAD reports the power at that activity with the placement estimate of the
# wires. The database must exist, so this never starts a flow stage.
POWER_STAGE ?= 4_cts
POWER_ODB ?= $(RESULTS)/$(POWER_STAGE).odb
POWER_SPEF ?=
POWER_JOBS ?= 4
POWER_DIR := build/power/$(FLOW_VARIANT)/$(POWER_STAGE)

.PHONY: power-estimate

power-estimate:
	python3 scripts/power/estimate.py --odb $(POWER_ODB) --out $(POWER_DIR) --platform $(PLATFORM_DIR) \
	  --jobs $(POWER_JOBS) $(if $(POWER_SPEF),--spef $(POWER_SPEF))
