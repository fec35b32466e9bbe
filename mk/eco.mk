# ECO AFTER ROUTING
# The ECO reads the routed and filled database of its variant (5_3_fillcell.odb, with the
# SDC of global routing), repairs timing with parasitics extracted from the routed wires,
# and writes 5_route.odb and its SDC, which the final stage reads.
#
flow/eco.sh runs the ECO in rounds of four kinds of openroad session, each with a log:
#   before  extraction and slack of the routed database (flow/eco_timing.tcl)
#   repair  repair with that extraction, legalization of the new and resized cells, the
#           changed nets unrouted and routed again globally (flow/eco.tcl)
#   route   detailed route of the unrouted nets only, with every other wire kept
#           (flow/eco_route.tcl, ECO_REROUTE=touched). A session that meets a pin
#           without access (DRT-1231) lists its net and ends with code 3, and a new
#           session starts from the repaired database with the listed nets unrouted
#           too, up to five restarts, each with a log of its own. If the touched route
#           does not end with zero markers, every signal wire is destroyed and the
#           router runs again on the guides (ECO_REROUTE=all). Then fill and supply
#           connections.
#   after   extraction and slack of the result (flow/eco_timing.tcl), which the next
#           round's repair reads
# A round whose repair changes nothing ends the ECO, so a routed database that meets
# every margin is copied through unchanged. The SDC goes through unchanged, and the ECO
# times with it as sign-off does (flow/eco_constraints.tcl).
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
# Slew and capacitance margin, in percent of the library limits (320 ps, 23.04 fF): the
# routed write-data net of run candidate_1.1 read 319.5 ps at SS and 323.2 ps at FF in
# sign-off, so the ECO repairs every pin above 288 ps.
ECO_SLEW_MARGIN ?= 10
# Rounds: the second and third buffer the pins of endpoints that the first one's placement
# estimates hid (flow/eco.sh, flow/eco.tcl). The stage fails under the floor.
ECO_ROUNDS ?= 3
ECO_HOLD_FLOOR ?= 10
ECO_OUTPUTS := $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc

eco_setting = $$(sed -n 's/^$(1): //p' $(ECO_DIR)/settings.txt)

ECO_ENV = ECO_PLATFORM=$(PLATFORM_DIR) ECO_THREADS=$(ECO_THREADS) \
          ECO_SLOW_LIBS="$(call eco_setting,SLOW_LIB_FILES)" ECO_FAST_LIBS="$(call eco_setting,FAST_LIB_FILES)" \
          ECO_RCX_RULES="$(call eco_setting,RCX_RULES)" ECO_FILL_CELLS="$(call eco_setting,FILL_CELLS)"

$(STAMPS)/eco: $(STAMPS)/route $(ECO_DIR)/settings.txt FORCE
	@$(STAMP) $@ --text "$(ECO_HOLD_MARGIN) $(ECO_HOLD_FLOOR) $(ECO_SETUP_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_ROUNDS)" $(filter-out FORCE,$^) \
	  flow/eco.sh flow/eco.tcl flow/eco_route.tcl flow/eco_timing.tcl flow/eco_constraints.tcl mk/eco.mk

# SETTINGS FROM THE FLOW
$(ECO_DIR)/settings.txt: flow/config.mk flow/cts.mk flow/route.mk $(PLATFORM_DIR)/.built
	mkdir -p $(@D)
	$(ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-RCX_RULES print-FILL_CELLS > $@.tmp
	grep -q '^SLOW_LIB_FILES: .*fakeram' $@.tmp
	grep -q '^FAST_LIB_FILES: .*fakeram' $@.tmp
	grep -q '^RCX_RULES: .' $@.tmp
	grep -q '^FILL_CELLS: .' $@.tmp
	mv $@.tmp $@

$(ECO_OUTPUTS) &: $(STAMPS)/eco $(ECO_INPUT)
	mkdir -p $(ECO_LOGS) $(ECO_DIR)
	rm -rf $(ECO_OUTPUTS) $(ECO_DIR)/round* $(ECO_LOGS)/5_4_eco_*.log
	ECO_INPUT=$(ECO_INPUT) ECO_SDC=$(ECO_INPUT_SDC) ECO_OUTPUT=$(RESULTS)/5_route.odb \
	  ECO_DIR=$(ECO_DIR) ECO_LOGS=$(ECO_LOGS) ECO_ROUNDS=$(ECO_ROUNDS) \
	  ECO_DONT_USE="$(DONT_USE)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  $(ECO_ENV) bash flow/eco.sh || { rm -f $(ECO_OUTPUTS); exit 1; }
	cp $(ECO_INPUT_SDC) $(RESULTS)/5_route.sdc
	grep -h "^eco" $(ECO_LOGS)/5_4_eco_*.log
