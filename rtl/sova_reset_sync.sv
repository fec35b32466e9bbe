// Core reset synchroniser: asserted and released on clk edges.
module sova_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic first_stage;    // cleared at once by rst_n
  logic second_stage;
  logic third_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      first_stage <= 1'b0;
    else
      first_stage <= 1'b1;
  end

  always_ff @(posedge clk) begin
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  // These flops stay out of the scan chains, so in test the pin drives the reset.
  assign rst = scan_mode ? !rst_n : !third_stage;

endmodule
