// 128-word by 64-bit SRAM behind its own clock gate.
module sova_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;
  logic macro_ce;

  sova_clock_gate u_cg (
    .clk(clk),
    .en(ce),
    .test_en(scan_en),
    .gclk(macro_clk)
  );

  // Shift opens the gate, so the enable is held low to keep the array untouched.
  assign macro_ce = ce & !scan_en;

  fakeram7_128x64 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(macro_clk),
    .ce_in(macro_ce)
  );

endmodule
