// Behavioural model of the kit's fakeram7_256x32 macro.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [0:255];

  // WRITE
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  // READ
  // A write also loads rd_out, with the word from before the write, as the kit's model does.
  // Unlike that model, rd_out holds on an edge with ce_in low, which the wrapper gives only in shift.
  always_ff @(posedge clk) begin
    if (ce_in)
      rd_out <= memory[addr_in];
  end

endmodule
