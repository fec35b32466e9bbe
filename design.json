{
  "top": "sova_dec",
  "files": [
    "rtl/sova_pkg.sv",
    "rtl/sova_acs_pkg.sv",
    "rtl/sova_sync.sv",
    "rtl/sova_reset_sync.sv",
    "rtl/sova_clock_gate.sv",
    "rtl/sova_sram_128x64.sv",
    "rtl/sova_sram_256x32.sv",
    "rtl/sova_csr_core.sv",
    "rtl/sova_csr.sv",
    "rtl/sova_in.sv",
    "rtl/sova_bmu.sv",
    "rtl/sova_acs_butterfly.sv",
    "rtl/sova_acs_link.sv",
    "rtl/sova_acs_best.sv",
    "rtl/sova_reu.sv",
    "rtl/sova_acs_array.sv",
    "rtl/sova_tbu.sv",
    "rtl/sova_dly.sv",
    "rtl/sova_pcu_stage.sv",
    "rtl/sova_pcu_trace.sv",
    "rtl/sova_pcu_queue.sv",
    "rtl/sova_pcu.sv",
    "rtl/sova_rmu.sv",
    "rtl/sova_mon.sv",
    "rtl/sova_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "sova_dec_tb",
    "files": ["tests/bench/sova_tb_ahb.sv", "tests/bench/sova_dec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=lowrate",
      "+test=overrun",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=ahb",
      "+test=cdc_reset",
      "+test=cdc_reset +hclk_ns=7.37",
      "+test=frames",
      "+test=extreme",
      "+test=ambiguous"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/sova_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
