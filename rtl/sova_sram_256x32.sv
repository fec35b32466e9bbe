// 256-word by 32-bit SRAM behind its own clock gate.
module sova_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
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

  fakeram7_256x32 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(macro_clk),
    .ce_in(macro_ce)
  );

endmodule
