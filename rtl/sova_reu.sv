// Register exchange beside the ACS network, giving each end state its five-step partial path.
module sova_reu #(
  parameter int NPAIR = sova_pkg::NPAIR
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic [4:0][NPAIR-1:0][1:0][1:0]    select,      // tap selects of the metric network
  input  logic [4:0][NPAIR-1:0][1:0]         decision,    // stage, lane, side
  input  logic                               row_valid,   // stage 4 completes a row this cycle
  input  logic [2:0]                         row,
  input  logic                               part,        // half of the row at NPAIR = 2
  output logic                               row_write,   // registered, not yet qualified
  output logic [2:0]                         row_address,
  output logic [39:0]                        row_data
);

  localparam int PARTS = 4 / NPAIR;

  // VECTORS PER STAGE
  // Stage s gives an (s+1)-bit vector per state, its own decision on top of
  // the vector of the predecessor that the decision chose.
  logic [NPAIR-1:0][1:0][0:0] vector0;
  logic [NPAIR-1:0][1:0][1:0] vector1;
  logic [NPAIR-1:0][1:0][2:0] vector2;
  logic [NPAIR-1:0][1:0][3:0] vector3;
  logic [NPAIR-1:0][1:0][4:0] vector4;

  logic [NPAIR-1:0][1:0][0:0] input1;
  logic [NPAIR-1:0][1:0][1:0] input2;
  logic [NPAIR-1:0][1:0][2:0] input3;
  logic [NPAIR-1:0][1:0][3:0] input4;

  for (genvar lane = 0; lane < NPAIR; lane++) begin : lanes
    for (genvar side = 0; side < 2; side++) begin : sides
      logic [4:1] choice;

      assign choice = {decision[4][lane][side], decision[3][lane][side], decision[2][lane][side],
                       decision[1][lane][side]};
      assign vector0[lane][side] = decision[0][lane][side];
      assign vector1[lane][side] = {choice[1], choice[1] ? input1[lane][1] : input1[lane][0]};
      assign vector2[lane][side] = {choice[2], choice[2] ? input2[lane][1] : input2[lane][0]};
      assign vector3[lane][side] = {choice[3], choice[3] ? input3[lane][1] : input3[lane][0]};
      assign vector4[lane][side] = {choice[4], choice[4] ? input4[lane][1] : input4[lane][0]};
    end
  end

  // NETWORKS
  sova_acs_link #(.NPAIR(NPAIR), .STAGE(0), .WIDTH(1)) u_link0 (
    .clk      (clk),
    .produced (vector0),
    .select   (select[1]),
    .head     (),
    .consumed (input1)
  );

  sova_acs_link #(.NPAIR(NPAIR), .STAGE(1), .WIDTH(2)) u_link1 (
    .clk      (clk),
    .produced (vector1),
    .select   (select[2]),
    .head     (),
    .consumed (input2)
  );

  sova_acs_link #(.NPAIR(NPAIR), .STAGE(2), .WIDTH(3)) u_link2 (
    .clk      (clk),
    .produced (vector2),
    .select   (select[3]),
    .head     (),
    .consumed (input3)
  );

  sova_acs_link #(.NPAIR(NPAIR), .STAGE(3), .WIDTH(4)) u_link3 (
    .clk      (clk),
    .produced (vector3),
    .select   (select[4]),
    .head     (),
    .consumed (input4)
  );

  // SURVIVOR ROWS
  // Slot 2L+o of a row holds output o of lane L, where L counts the lanes of
  // both halves at NPAIR = 2.
  for (genvar part_index = 0; part_index < PARTS; part_index++) begin : parts
    for (genvar lane = 0; lane < NPAIR; lane++) begin : lanes
      for (genvar side = 0; side < 2; side++) begin : sides
        localparam int SLOT = 2 * (part_index * NPAIR + lane) + side;

        always_ff @(posedge clk) begin
          if (part == 1'(part_index)) begin
            row_data[5 * SLOT +: 5] <= vector4[lane][side];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_write <= 1'b0;
    end else begin
      row_write <= row_valid;
    end
    row_address <= row;
  end

endmodule
