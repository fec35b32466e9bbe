ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/acs
SEED ?= 1
FRAMES ?= 3000
THREADS ?= 3

RTL := \
  $(ROOT)/rtl/sova_pkg.sv \
  $(ROOT)/rtl/sova_acs_pkg.sv \
  $(ROOT)/rtl/sova_bmu.sv \
  $(ROOT)/rtl/sova_acs_butterfly.sv \
  $(ROOT)/rtl/sova_acs_link.sv \
  $(ROOT)/rtl/sova_acs_best.sv \
  $(ROOT)/rtl/sova_reu.sv \
  $(ROOT)/rtl/sova_acs_array.sv

.PHONY: all test sim4 sim2 four4 four2 package synth synth4 synth2 timing

all: test

test: package sim4 sim2 four4 four2

package:
	cd $(ROOT) && python3 rtl/sova_acs_pkg.py --check

sim4 sim2: sim%:
	mkdir -p $(BUILD)/sim$*
	verilator --binary --timing -j $(THREADS) -Wno-INITIALDLY -GNPAIR=$* -GFRAMES=$(FRAMES) \
	  --top-module tb_sova_acs_array -Mdir $(BUILD)/sim$* -o tb $(RTL) tb_sova_acs_array.sv
	$(BUILD)/sim$*/tb +seed=$(SEED)

# Short four-state runs, for unknown values after reset
four4 four2: four%:
	mkdir -p $(BUILD)/four$*
	iverilog -g2012 -Ptb_sova_acs_array.NPAIR=$* -Ptb_sova_acs_array.FRAMES=200 -s tb_sova_acs_array \
	  -o $(BUILD)/four$*/tb.vvp $(RTL) tb_sova_acs_array.sv
	vvp -n $(BUILD)/four$*/tb.vvp +seed=$(SEED)

synth: synth4 synth2

synth4 synth2: synth%:
	mkdir -p $(BUILD)/synth$*
	cd $(BUILD)/synth$* && TMPDIR=/tmp NPAIR=$* RTL="$(RTL)" yosys -c $(CURDIR)/synth.tcl -l yosys.log > /dev/null
	grep -E "cells|DFF" $(BUILD)/synth$*/report.txt | head -5

timing: synth
	cd $(BUILD)/synth4 && sta -no_init -exit $(CURDIR)/timing.tcl > timing.txt
	cd $(BUILD)/synth2 && sta -no_init -exit $(CURDIR)/timing.tcl > timing.txt
	grep -E "slack" $(BUILD)/synth4/timing.txt $(BUILD)/synth2/timing.txt
