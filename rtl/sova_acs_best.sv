// Running minimum of the last stage's metrics, giving the best end state of each iteration.
module sova_acs_best #(
  parameter int NPAIR = sova_pkg::NPAIR
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          valid,       // the metrics below are end metrics of a valid iteration
  input  logic                          first,       // first cycle of the iteration's last stage
  input  logic                          last,
  input  logic [NPAIR-1:0][1:0][9:0]    metric,      // lane, side
  input  logic [NPAIR-1:0][4:0]         butterfly,
  output logic                          best_valid,  // registered, not yet qualified
  output logic [5:0]                    best_state
);

  localparam int COUNT = 2 * NPAIR;
  localparam int KEPT = COUNT / 4;     // candidates left after the first cycle

  // A candidate is {metric, state}. Ties go to the lower state. The modulo
  // compare is exact because the metrics of one step lie within 180 of each
  // other.
  function automatic logic [15:0] better(input logic [15:0] a, input logic [15:0] b);
    logic [9:0] difference;
    difference = a[15:6] - b[15:6];
    if (difference[9] || (difference == 10'd0 && a[5:0] < b[5:0]))
      return a;
    return b;
  endfunction

  // FIRST CYCLE, FOUR TO ONE
  logic [COUNT-1:0][15:0]   entry;
  logic [COUNT/2-1:0][15:0] pair_best;
  logic [KEPT-1:0][15:0]    quad_best;

  for (genvar lane = 0; lane < NPAIR; lane++) begin : entries
    assign entry[2 * lane] = {metric[lane][0], 1'b0, butterfly[lane]};
    assign entry[2 * lane + 1] = {metric[lane][1], 1'b1, butterfly[lane]};
  end

  for (genvar index = 0; index < COUNT / 2; index++) begin : pairs
    assign pair_best[index] = better(entry[2 * index], entry[2 * index + 1]);
  end

  for (genvar index = 0; index < KEPT; index++) begin : quads
    assign quad_best[index] = better(pair_best[2 * index], pair_best[2 * index + 1]);
  end

  logic [KEPT-1:0][15:0] kept;
  logic                  kept_valid;
  logic                  kept_first;
  logic                  kept_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      kept_valid <= 1'b0;
    end else begin
      kept_valid <= valid;
    end
    kept_first <= first;
    kept_last <= last;
    kept <= quad_best;
  end

  // SECOND CYCLE, RUNNING MINIMUM
  logic [15:0] cycle_best;
  logic [15:0] running;
  logic [15:0] running_next;

  if (KEPT == 2) begin : two
    assign cycle_best = better(kept[0], kept[1]);
  end else begin : one
    assign cycle_best = kept[0];
  end

  assign running_next = kept_first ? cycle_best : better(cycle_best, running);

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= kept_valid && kept_last;
    end
    running <= running_next;
    if (kept_last) begin
      best_state <= running_next[5:0];
    end
  end

endmodule
