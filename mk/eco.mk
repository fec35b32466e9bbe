# ECO AFTER ROUTING
# The ECO reads the routed and filled database of its variant (5_3_fillcell.odb, with the
# SDC of global routing), repairs timing with parasitics extracted from the routed wires,
# and writes 5_route.odb and its SDC, which the final stage reads.
#
# Four openroad sessions, each with a log of its own:
#   before  extraction and slack of the routed database (flow/eco_timing.tcl)
#   repair  repair with that extraction, legalization of the new and resized cells, the
#           changed nets unrouted and routed again globally (flow/eco.tcl)
#   route   detailed route of the unrouted nets only, with every other wire kept
#           (flow/eco_route.tcl, ECO_REROUTE=touched). If that does not end with zero
#           markers, every signal wire is destroyed and the router runs again on the
#           guides (ECO_REROUTE=all). Then fill and supply connections.
#   after   extraction and slack of the result (flow/eco_timing.tcl)
# When the routed database already meets both margins at both corners, it is copied
# through unchanged. The SDC goes through unchanged, and the ECO times with it as
# sign-off does (flow/eco_constraints.tcl).
ECO_DIR := build/flow/objects/asap7/sova_dec/$(FLOW_VARIANT)/eco
ECO_LOGS := build/flow/logs/asap7/sova_dec/$(FLOW_VARIANT)
ECO_INPUT := $(RESULTS)/5_3_fillcell.odb
ECO_INPUT_SDC := $(RESULTS)/5_1_grt.sdc
ECO_THREADS ?= $(NUM_CORES)
# Hold margin: the block keeps 10 ps at the fast corner for the flat timing of a top,
# which reads hold inside a block 4 to 6 ps worse. 4 ps more cover what the repair loses
# once its changed nets are routed (it estimates them from placement: a 12 ps target ended
# at 10.5 ps after routing in run signoff_a2e5ac8) and the difference between this
# extraction and sign-off's (0.2 ps seen at the worst endpoint).
ECO_HOLD_MARGIN ?= 14
ECO_SETUP_MARGIN ?= 0
ECO_OUTPUTS := $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc

eco_setting = $$(sed -n 's/^$(1): //p' $(ECO_DIR)/settings.txt)

ECO_RUN = ECO_PLATFORM=$(PLATFORM_DIR) ECO_THREADS=$(ECO_THREADS) \
          ECO_SLOW_LIBS="$(call eco_setting,SLOW_LIB_FILES)" ECO_FAST_LIBS="$(call eco_setting,FAST_LIB_FILES)" \
          ECO_RCX_RULES="$(call eco_setting,RCX_RULES)" \
          openroad -threads $(ECO_THREADS) -exit -no_splash

$(STAMPS)/eco: $(STAMPS)/route $(ECO_DIR)/settings.txt FORCE
	@$(STAMP) $@ --text "$(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN)" $(filter-out FORCE,$^) \
	  flow/eco.tcl flow/eco_route.tcl flow/eco_timing.tcl flow/eco_constraints.tcl mk/eco.mk

# SETTINGS FROM THE FLOW
$(ECO_DIR)/settings.txt: flow/config.mk flow/cts.mk flow/route.mk $(PLATFORM_DIR)/.built
	mkdir -p $(@D)
	$(ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-RCX_RULES print-FILL_CELLS > $@.tmp
	grep -q '^SLOW_LIB_FILES: .*fakeram' $@.tmp
	grep -q '^FAST_LIB_FILES: .*fakeram' $@.tmp
	grep -q '^RCX_RULES: .' $@.tmp
	grep -q '^FILL_CELLS: .' $@.tmp
	mv $@.tmp $@

ECO_ROUTE = ECO_INPUT=$(ECO_DIR)/repaired.odb ECO_OUTPUT=$(RESULTS)/5_route.odb ECO_WORK=$(ECO_DIR) \
            ECO_FILL_CELLS="$(call eco_setting,FILL_CELLS)" $(ECO_RUN) flow/eco_route.tcl

$(ECO_OUTPUTS) &: $(STAMPS)/eco $(ECO_INPUT)
	mkdir -p $(ECO_LOGS) $(ECO_DIR)
	rm -f $(ECO_OUTPUTS) $(ECO_DIR)/repaired.odb $(ECO_DIR)/unchanged $(ECO_LOGS)/5_4_eco_*.log
	ECO_LABEL=before ECO_ODB=$(ECO_INPUT) ECO_SDC=$(ECO_INPUT_SDC) ECO_SPEF=$(ECO_DIR)/before.spef \
	  $(ECO_RUN) flow/eco_timing.tcl > $(ECO_LOGS)/5_4_eco_before.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/5_4_eco_before.log; exit 1; }
	ECO_INPUT=$(ECO_INPUT) ECO_SDC=$(ECO_INPUT_SDC) ECO_SPEF=$(ECO_DIR)/before.spef \
	  ECO_OUTPUT=$(ECO_DIR)/repaired.odb ECO_WORK=$(ECO_DIR) ECO_DONT_USE="$(DONT_USE)" \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  $(ECO_RUN) flow/eco.tcl > $(ECO_LOGS)/5_4_eco_repair.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/5_4_eco_repair.log; exit 1; }
	if [ -e $(ECO_DIR)/unchanged ]; then \
	  cp $(ECO_INPUT) $(RESULTS)/5_route.odb; \
	else \
	  ECO_REROUTE=touched $(ECO_ROUTE) > $(ECO_LOGS)/5_4_eco_route.log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/5_4_eco_route.log; \
	       ECO_REROUTE=all $(ECO_ROUTE) > $(ECO_LOGS)/5_4_eco_route_all.log 2>&1; } \
	  || { rm -f $(ECO_OUTPUTS); tail -30 $(ECO_LOGS)/5_4_eco_route_all.log; exit 1; }; \
	fi
	cp $(ECO_INPUT_SDC) $(RESULTS)/5_route.sdc
	ECO_LABEL=after ECO_ODB=$(RESULTS)/5_route.odb ECO_SDC=$(RESULTS)/5_route.sdc \
	  ECO_SPEF=$(ECO_DIR)/after.spef \
	  $(ECO_RUN) flow/eco_timing.tcl > $(ECO_LOGS)/5_4_eco_after.log 2>&1 \
	  || { rm -f $(ECO_OUTPUTS); tail -20 $(ECO_LOGS)/5_4_eco_after.log; exit 1; }
	grep -h "^eco" $(ECO_LOGS)/5_4_eco_*.log
