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
  logic [1:0][3:0] distance0;
  logic [1:0][3:0] distance1;

  assign distance0[0] = erase0 ? 4'd0 : soft0;
  assign distance0[1] = erase0 ? 4'd0 : ~soft0;
  assign distance1[0] = erase1 ? 4'd0 : soft1;
  assign distance1[1] = erase1 ? 4'd0 : ~soft1;

  // SUMS
  always_comb begin
    for (int code = 0; code < 4; code++) begin
      branch[code] = {1'b0, distance0[code & 1]} + {1'b0, distance1[code >> 1]};
    end
  end

endmodule
