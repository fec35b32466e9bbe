// Running minimum of the last stage's metrics, giving the best end state of each iteration.
module sova_acs_best #(
  parameter int NPAIR = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          valid,       // the metrics below are end metrics of a valid iteration
  input  logic                          first,       // first cycle of the iteration's last stage
  input  logic                          last,
  input  logic [NPAIR-1:0][1:0][9:0]    metric,      // lane, output
  input  logic [NPAIR-1:0][4:0]         butterfly,
  output logic                          best_valid,  // registered, not yet qualified
  output logic [5:0]                    best_state
);

  localparam int COUNT = 2 * NPAIR;
  localparam int KEPT = COUNT / 4;     // candidates left after the first cycle

  typedef struct packed {
    logic [9:0] metric;
    logic [5:0] state;
  } candidate_t;

  // Ties go to the lower state. The modulo compare is exact because the
  // metrics of one step lie within 180 of each other.
  function automatic candidate_t better(input candidate_t a, input candidate_t b);
    logic [9:0] difference;
    difference = a.metric - b.metric;
    if (difference[9] || (difference == 10'd0 && a.state < b.state))
      return a;
    return b;
  endfunction

  // FIRST CYCLE, FOUR TO ONE
  candidate_t entry [COUNT];
  candidate_t pair_best [COUNT / 2];
  candidate_t quad_best [KEPT];

  always_comb begin
    for (int lane = 0; lane < NPAIR; lane++) begin
      for (int side = 0; side < 2; side++) begin
        entry[2 * lane + side].metric = metric[lane][side];
        entry[2 * lane + side].state = {1'(side), butterfly[lane]};
      end
    end
    for (int index = 0; index < COUNT / 2; index++) begin
      pair_best[index] = better(entry[2 * index], entry[2 * index + 1]);
    end
    for (int index = 0; index < KEPT; index++) begin
      quad_best[index] = better(pair_best[2 * index], pair_best[2 * index + 1]);
    end
  end

  candidate_t kept [KEPT];
  logic       kept_valid;
  logic       kept_first;
  logic       kept_last;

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
  candidate_t cycle_best;
  candidate_t running;
  candidate_t running_next;

  always_comb begin
    cycle_best = kept[0];
    for (int index = 1; index < KEPT; index++) begin
      cycle_best = better(cycle_best, kept[index]);
    end
    running_next = kept_first ? cycle_best : better(cycle_best, running);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= kept_valid && kept_last;
    end
    running <= running_next;
    if (kept_last) begin
      best_state <= running_next.state;
    end
  end

endmodule
