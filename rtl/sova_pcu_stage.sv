// Decision row and ML metric difference of one array-B stage.
module sova_pcu_stage #(
  parameter int NPAIR = sova_pkg::NPAIR
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                valid,
  input  logic [NPAIR*5-1:0]  bfly,
  input  logic [NPAIR*2-1:0]  dec,
  input  logic [NPAIR*12-1:0] delta,
  input  logic [5:0]          ml_state,         // m(t+1) of the step in progress
  output logic                finish,           // last beat of a step: the outputs are its whole row
  output logic [63:0]         row,
  output logic [5:0]          diff
);

  localparam int BEATS = 32 / NPAIR;
  localparam int BEAT_W = $clog2(BEATS);

  logic [BEAT_W-1:0] beat;
  logic              last;                      // the next beat ends the step
  logic [63:0]       row_q;
  logic [5:0]        diff_q;

  // The last beat is known a cycle ahead, so that finish is one gate from valid.
  assign finish = valid && last;

  // BEAT COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
      last <= 1'b0;
    end else if (valid) begin
      beat <= beat + 1'b1;
      last <= beat == BEAT_W'(BEATS - 2);
    end
  end

  // ROW AND DIFFERENCE
  // The beat's own decisions are merged in here, so the row leaves in its last beat.
  always_comb begin
    row = row_q;
    diff = diff_q;
    for (int lane = 0; lane < NPAIR; lane++) begin
      row[{1'b0, bfly[5 * lane +: 5]}] = dec[2 * lane];
      row[{1'b1, bfly[5 * lane +: 5]}] = dec[2 * lane + 1];
      if (bfly[5 * lane +: 5] == ml_state[4:0]) begin
        diff = ml_state[5] ? delta[12 * lane + 6 +: 6] : delta[12 * lane +: 6];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      row_q <= row;
      diff_q <= diff;
    end
  end

endmodule
