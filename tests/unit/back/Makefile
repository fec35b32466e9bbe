ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/back
RTL := $(ROOT)/rtl
VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style
SOURCES := $(RTL)/sova_pkg.sv $(RTL)/sova_acs_pkg.sv $(RTL)/sova_clock_gate.sv \
           $(RTL)/sova_sram_128x64.sv $(RTL)/sova_sram_256x32.sv \
           $(RTL)/models/fakeram7_128x64.sv $(RTL)/models/fakeram7_256x32.sv \
           $(RTL)/sova_dly.sv $(RTL)/sova_pcu_stage.sv $(RTL)/sova_pcu_queue.sv \
           $(RTL)/sova_pcu_trace.sv $(RTL)/sova_pcu.sv $(RTL)/sova_rmu.sv $(RTL)/sova_mon.sv \
           ICGx2_ASAP7_75t_L.sv sova_back_tb.sv

# RATE, GAPS AND ML TIMING
# Gaps every 83 pairs fall on every alignment modulo 80 (segments of 16, iterations of 5), and
# gap lengths of 400 to 411 cycles move the bursts through every phase of the 12-cycle frame.
# The overrun runs send a pair every cycle in bursts, and only the pairs that the input
# buffer would accept reach the units.
RUNS_4 := "+rate=full +pairs=7000 +gap_every=83 +gap_cycles=400 +seed=1" \
          "+rate=full +pairs=7000 +gap_every=83 +gap_cycles=407 +ml=late +seed=2" \
          "+rate=full +pairs=4000 +ml=late +clear_every=1500 +seed=3" \
          "+rate=even +pairs=4000 +gap_every=37 +gap_cycles=170 +clear_every=2100 +seed=4" \
          "+rate=random +pairs=5000 +gap_every=53 +gap_cycles=900 +ml=late +seed=5" \
          "+rate=slow +pairs=1200 +seed=6" \
          "+rate=overrun +pairs=4000 +burst=45 +gap_cycles=104 +seed=7"
RUNS_2 := "+rate=full +pairs=4000 +gap_every=83 +gap_cycles=403 +seed=8" \
          "+rate=random +pairs=2000 +ml=late +seed=9" \
          "+rate=overrun +pairs=2000 +burst=90 +gap_cycles=300 +seed=10"

.PHONY: all run clean

all: run

$(BUILD)/npair4/Vsova_back_tb: $(SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) -GNPAIR=4 $(EXTRA) --top-module sova_back_tb --Mdir $(BUILD)/npair4 -o Vsova_back_tb $(SOURCES) >$(BUILD)/npair4.build.log 2>&1 || (cat $(BUILD)/npair4.build.log; false)

$(BUILD)/npair2/Vsova_back_tb: $(SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) -GNPAIR=2 $(EXTRA) --top-module sova_back_tb --Mdir $(BUILD)/npair2 -o Vsova_back_tb $(SOURCES) >$(BUILD)/npair2.build.log 2>&1 || (cat $(BUILD)/npair2.build.log; false)

run: $(BUILD)/npair4/Vsova_back_tb $(BUILD)/npair2/Vsova_back_tb
	@for args in $(RUNS_4); do \
	  $(BUILD)/npair4/Vsova_back_tb $$args | grep -v "^- " | tail -3 | tee $(BUILD)/last.log; \
	  grep -q "^BENCH PASS" $(BUILD)/last.log || exit 1; \
	done
	@for args in $(RUNS_2); do \
	  $(BUILD)/npair2/Vsova_back_tb $$args | grep -v "^- " | tail -3 | tee $(BUILD)/last.log; \
	  grep -q "^BENCH PASS" $(BUILD)/last.log || exit 1; \
	done

clean:
	rm -rf $(BUILD)/npair4 $(BUILD)/npair2
