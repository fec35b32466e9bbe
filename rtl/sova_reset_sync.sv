// Core reset synchroniser: asserted and released on clk edges.
module sova_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic ack_enable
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

  // ACKNOWLEDGE ENABLE
  // The later stages above power up unknown, and the core runs unreset until clk has
  // passed the cleared first stage through. This second chain is cleared at once, so
  // that it holds the handshake acknowledges low from power-up until the internal reset
  // has acted. It drives only their asynchronous clears.
  logic ack_first;
  logic ack_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_first <= 1'b0;
      ack_stage <= 1'b0;
    end else begin
      ack_first <= 1'b1;
      ack_stage <= ack_first;
    end
  end

  // These flops stay out of the scan chains, so in test the pin drives the reset.
  assign rst = scan_mode ? !rst_n : !third_stage;
  assign ack_enable = scan_mode ? rst_n : ack_stage;

endmodule
