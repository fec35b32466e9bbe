# The database, layout and platform are named by absolute path, which matches none of
# the flow's rules, so make compares their dates but never reruns the flow from here.
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_ODB_PATH = $(abspath $(VIEWS_ODB))
VIEWS_GDS_PATH = $(abspath $(VIEWS_GDS))
VIEWS_DIR ?= build/views/$(FLOW_VARIANT)
VIEWS_THREADS ?= 4

# A placed database has no wires to extract. VIEWS_PARASITICS = placement takes the
# placement estimate and ideal clocks, for development only.
VIEWS_PARASITICS ?= extract
VIEWS_CLOCK_TREE = $(if $(filter placement,$(VIEWS_PARASITICS)),0,1)

VIEWS_PHYSICAL := $(addprefix $(VIEWS_DIR)/sova_dec,.lef .v _pg.v .spef .sdc)
VIEWS_MODELS := $(addprefix $(VIEWS_DIR)/sova_dec_,slow.lib typical.lib fast.lib)
VIEWS_ALL := $(VIEWS_DIR)/sova_dec.gds $(VIEWS_PHYSICAL) $(VIEWS_MODELS)

VIEWS_RUN = VIEWS_ODB=$(VIEWS_ODB_PATH) VIEWS_DIR=$(VIEWS_DIR) VIEWS_PLATFORM=$(PLATFORM_DIR) \
            VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_CLOCK_TREE=$(VIEWS_CLOCK_TREE) \
            openroad -threads $(VIEWS_THREADS) -exit -no_splash

.PHONY: views check-views

views: $(VIEWS_ALL)

# LIBRARY LISTS
# The corner lists are taken from the flow's own configuration, so that the views use
# exactly the Liberty that repair used. The flow has no typical list, so it is made
# here from the platform's TT list, as flow/config.mk makes the slow and fast lists.
$(VIEWS_DIR)/libraries.txt: flow/config.mk mk/views.mk $(abspath $(PLATFORM_DIR)/.built)
	mkdir -p $(@D)
	$(ORFS) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  print-SLOW_LIB_FILES print-TYPICAL_LIB_FILES print-FAST_LIB_FILES print-RCX_RULES > $@.tmp
	grep -q '^SLOW_LIB_FILES: .*_SS_.*fakeram' $@.tmp
	grep -q '^TYPICAL_LIB_FILES: .*_TT_.*fakeram' $@.tmp
	grep -q '^FAST_LIB_FILES: .*_FF_.*fakeram' $@.tmp
	mv $@.tmp $@

views_list = $$(sed -n 's/^$(1): //p' $(VIEWS_DIR)/libraries.txt)

# LAYOUT
$(VIEWS_DIR)/sova_dec.gds: $(VIEWS_GDS_PATH)
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT, NETLISTS, PARASITICS AND SDC
$(VIEWS_PHYSICAL) &: $(VIEWS_ODB_PATH) $(VIEWS_DIR)/libraries.txt scripts/views/physical.tcl \
                     constraints/func.sdc constraints/common.sdc
	VIEWS_LIBS="$(call views_list,SLOW_LIB_FILES)" VIEWS_RCX_RULES="$(call views_list,RCX_RULES)" \
	  $(VIEWS_RUN) scripts/views/physical.tcl > $(VIEWS_DIR)/physical.log 2>&1 \
	  || { rm -f $(VIEWS_PHYSICAL); tail -20 $(VIEWS_DIR)/physical.log; exit 1; }
	grep "physical views" $(VIEWS_DIR)/physical.log

# TIMING MODELS
# One openroad session for each corner.
$(VIEWS_DIR)/sova_dec_%.lib: $(VIEWS_DIR)/sova_dec.spef $(VIEWS_DIR)/libraries.txt \
                             scripts/views/corner.tcl constraints/views.sdc constraints/common.sdc
	rm -f $@
	VIEWS_CORNER=$* VIEWS_LIBS="$(call views_list,$(shell echo $* | tr a-z A-Z)_LIB_FILES)" \
	  $(VIEWS_RUN) scripts/views/corner.tcl > $(VIEWS_DIR)/$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEWS_DIR)/$*.log; exit 1; }
	grep "$* corner" $(VIEWS_DIR)/$*.log

check-views:
	python3 scripts/views/check_views.py $(VIEWS_DIR)
