// Branch metrics of one trellis step from one depunctured pair.
module sova_bmu (
  input  logic [10:0]     pair,    // {frame, erase1, erase0, soft1, soft0}
  output logic [3:0][4:0] branch   // indexed by the code bits {c1, c0}
);

  logic [3:0] soft0;
  logic [3:0] soft1;
  logic       erase0;
  logic       erase1;

  assign soft0 = pair[3:0];
  assign soft1 = pair[7:4];
  assign erase0 = pair[8];
  assign erase1 = pair[9];

  // DISTANCES TO 0 AND 1
  logic [4:0] zero0;
  logic [4:0] one0;
  logic [4:0] zero1;
  logic [4:0] one1;

  assign zero0 = erase0 ? 5'd0 : {1'b0, soft0};
  assign one0 = erase0 ? 5'd0 : {1'b0, ~soft0};
  assign zero1 = erase1 ? 5'd0 : {1'b0, soft1};
  assign one1 = erase1 ? 5'd0 : {1'b0, ~soft1};

  // SUMS
  assign branch[0] = zero0 + zero1;
  assign branch[1] = one0 + zero1;
  assign branch[2] = zero0 + one1;
  assign branch[3] = one0 + one1;

endmodule
