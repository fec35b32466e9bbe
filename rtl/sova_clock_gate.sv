// Clock gate on the kit's integrated clock-gating cell.
module sova_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // x2 for its 92 fF load limit (x1 allows 46 fF) at almost the same area and clock-pin load.
  ICGx2_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(en),
    .SE(test_en),
    .GCLK(gclk)
  );

endmodule
