ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/csr
RTL := $(ROOT)/rtl
VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style
CSR_RTL := $(RTL)/sova_sync.sv $(RTL)/sova_csr_core.sv $(RTL)/sova_csr.sv
POWERUP_RTL := $(RTL)/sova_sync.sv $(RTL)/sova_reset_sync.sv $(RTL)/sova_csr_core.sv $(RTL)/sova_csr.sv
INFRA_RTL := $(RTL)/sova_sync.sv $(RTL)/sova_reset_sync.sv $(RTL)/sova_clock_gate.sv \
             $(RTL)/sova_sram_128x64.sv $(RTL)/sova_sram_256x32.sv \
             $(RTL)/models/fakeram7_128x64.sv $(RTL)/models/fakeram7_256x32.sv \
             ICGx2_ASAP7_75t_L.sv

# clk periods in ps against hclk at 2500: design ratio, drifting phase, equal clocks as
# in shift, and a slow core clock that leaves the acknowledge guards no slack
CSR_RUNS := +clk_ps=1250+phase_ps=313 +clk_ps=1250+phase_ps=1101 +clk_ps=1252+phase_ps=313 \
            +clk_ps=1246+phase_ps=77+seed=7 +clk_ps=2502+phase_ps=313+seed=3 +clk_ps=5002+phase_ps=313+seed=5

.PHONY: all infra csr csr_x powerup clean FORCE

all: infra csr csr_x powerup

$(BUILD)/infra/Vtb_infra: tb_infra.sv $(INFRA_RTL)
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_infra --Mdir $(BUILD)/infra -o Vtb_infra tb_infra.sv $(INFRA_RTL) >$(BUILD)/infra.build.log 2>&1 || (cat $(BUILD)/infra.build.log; false)

$(BUILD)/csr/Vtb_csr: tb_csr.sv $(CSR_RTL)
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_csr --Mdir $(BUILD)/csr -o Vtb_csr tb_csr.sv $(CSR_RTL) >$(BUILD)/csr.build.log 2>&1 || (cat $(BUILD)/csr.build.log; false)

infra: $(BUILD)/infra/Vtb_infra
	$(BUILD)/infra/Vtb_infra +seed=1
	$(BUILD)/infra/Vtb_infra +seed=5

csr: $(BUILD)/csr/Vtb_csr
	@for run in $(CSR_RUNS); do \
	  echo "tb_csr $$run"; \
	  $(BUILD)/csr/Vtb_csr $$(echo $$run | sed 's/+/ +/g') || exit 1; \
	done

csr_x: tb_csr_x.sv $(CSR_RTL)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/tb_csr_x -s tb_csr_x tb_csr_x.sv $(CSR_RTL)
	vvp -n $(BUILD)/icarus/tb_csr_x

# Each seed gives every flop and the core model a random power-up value, and random clk
# start times. RTL may be overridden, and the stamp rebuilds the bench when it changes.
POWERUP_SEEDS := $(shell seq 1 200)

$(BUILD)/powerup/rtl.path: FORCE
	mkdir -p $(BUILD)/powerup
	echo '$(RTL)' | cmp -s - $@ || echo '$(RTL)' >$@

$(BUILD)/powerup/Vtb_csr_powerup: tb_csr_powerup.sv $(POWERUP_RTL) $(BUILD)/powerup/rtl.path
	$(VERILATOR) --x-initial unique --x-assign unique --top-module tb_csr_powerup --Mdir $(BUILD)/powerup \
	  -o Vtb_csr_powerup tb_csr_powerup.sv $(POWERUP_RTL) >$(BUILD)/powerup.build.log 2>&1 || (cat $(BUILD)/powerup.build.log; false)

powerup: $(BUILD)/powerup/Vtb_csr_powerup
	@echo "tb_csr_powerup on $(RTL)"
	@failed=0; \
	for case in 1 2; do \
	  case_failed=0; \
	  for seed in $(POWERUP_SEEDS); do \
	    log=$(BUILD)/powerup/case$$case.seed$$seed.log; \
	    $(BUILD)/powerup/Vtb_csr_powerup +case=$$case +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed >$$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q "^PASS tb_csr_powerup case $$case seed $$seed:" $$log; then \
	      grep "^PASS tb_csr_powerup" $$log; \
	    else \
	      grep "^FAIL tb_csr_powerup" $$log || echo "FAIL tb_csr_powerup case $$case seed $$seed: exit $$status, no result line (see $$log)"; \
	      case_failed=$$((case_failed + 1)); \
	    fi; \
	  done; \
	  echo "tb_csr_powerup case $$case: $$case_failed of $(words $(POWERUP_SEEDS)) seeds failed"; \
	  failed=$$((failed + case_failed)); \
	done; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)/infra $(BUILD)/csr $(BUILD)/icarus $(BUILD)/powerup
