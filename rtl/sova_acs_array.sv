// In-place ACS array: five stages of NPAIR butterflies in a ring, one iteration of five steps per frame.
module sova_acs_array #(
  parameter int NPAIR = sova_pkg::NPAIR
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        fresh,
  input  logic                        start,
  input  logic [54:0]                 pairs,
  output logic [4:0]                  st_valid,
  output logic [5*NPAIR*5-1:0]        st_bfly,
  output logic [5*NPAIR*2-1:0]        st_dec,
  output logic [5*NPAIR*12-1:0]       st_delta,
  output logic                        surv_we,
  output logic [2:0]                  surv_row,
  output logic [39:0]                 surv_data,
  output logic                        best_valid,
  output logic [5:0]                  best_state
);

  localparam int ITER = sova_pkg::iter_cycles(NPAIR);
  localparam int PHASE_W = $clog2(ITER);

  if (NPAIR != 2 && NPAIR != 4) begin : size_check
    $error("sova_acs_array supports NPAIR = 2 and 4 only");
  end

  // FRAME PHASE
  // The phase waits at 0 until start, so clocked cycles without a frame (the
  // gate is forced open during reset) do not advance the schedule. Reset acts
  // on the phase and validity flops only, not on the decoders below, so the
  // first cycle after a reset may run with stale selects. That cycle is at
  // phase 0, whose work belongs to the iteration before iteration 0.
  logic [PHASE_W-1:0] phase;
  logic [PHASE_W-1:0] phase_next;
  logic               frame_edge;
  logic [1:0]         iteration_valid;       // [0] iteration of the latest start, [1] the one before
  logic [1:0]         iteration_valid_next;

  assign frame_edge = start && phase == '0;

  always_comb begin
    if (phase == '0 && !start) begin
      phase_next = '0;
    end else if (phase == PHASE_W'(ITER - 1)) begin
      phase_next = '0;
    end else begin
      phase_next = phase + 1'b1;
    end
    if (frame_edge) begin
      iteration_valid_next = {iteration_valid[0], 1'b1};
    end else begin
      iteration_valid_next = iteration_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      iteration_valid <= 2'b00;
    end else begin
      phase <= phase_next;
      iteration_valid <= iteration_valid_next;
    end
  end

  // SCHEDULE BY PHASE
  // The package tables are read at elaboration only. Every lane gets its own
  // small table indexed by the phase, which keeps the decoders small.
  function automatic logic [6*ITER-1:0] butterfly_column(input int stage, input int lane);
    logic [6*ITER-1:0] column;
    for (int index = 0; index < ITER; index++) begin
      column[6 * index +: 6] = 6'(sova_acs_pkg::butterfly(NPAIR, stage, index, lane));
    end
    return column;
  endfunction

  function automatic logic [2*ITER-1:0] tap_column(input int stage, input int lane, input int entry);
    logic [2*ITER-1:0] column;
    int tap;
    for (int index = 0; index < ITER; index++) begin
      tap = sova_acs_pkg::tap_use(NPAIR, stage, index, lane, entry);
      column[2 * index +: 2] = {tap == 1, tap == 0};
    end
    return column;
  endfunction

  function automatic logic [ITER-1:0] older_column(input int stage);
    logic [ITER-1:0] column;
    for (int index = 0; index < ITER; index++) begin
      column[index] = sova_acs_pkg::older(NPAIR, stage, index) != 0;
    end
    return column;
  endfunction

  function automatic logic [4*ITER-1:0] row_column();
    logic [4*ITER-1:0] column;
    for (int index = 0; index < ITER; index++) begin
      column[4 * index +: 4] = {1'(sova_acs_pkg::part_at(NPAIR, index)), 3'(sova_acs_pkg::row_at(NPAIR, index))};
    end
    return column;
  endfunction

  // STEP PAIRS
  // Stage s keeps the pair of step 5n+s from two cycles before its first
  // butterfly to the end of its window, which for the later stages runs into
  // the next frame.
  logic [4:1][9:0] pair_hold;
  logic [4:0][9:0] step_pair;

  always_ff @(posedge clk) begin
    if (frame_edge) begin
      pair_hold <= {pairs[53:44], pairs[42:33], pairs[31:22], pairs[20:11]};
      step_pair[0] <= pairs[9:0];
    end
  end

  for (genvar stage = 1; stage < 5; stage++) begin : pair_loads
    localparam int LOAD = sova_acs_pkg::pair_load(NPAIR, stage);

    always_ff @(posedge clk) begin
      if (phase == PHASE_W'(LOAD)) begin
        step_pair[stage] <= pair_hold[stage];
      end
    end
  end

  // BRANCH METRICS
  // Each lane gets the two metrics of its next butterfly one cycle ahead, so
  // that the ACS adds a registered value. The code bits of butterfly j for
  // input bit 0 from state 2j are c0 = j4^j3^j2 and c1 = j3^j2^j0.
  function automatic logic [1:0] code_label(input logic [4:0] j);
    return {j[3] ^ j[2] ^ j[0], j[4] ^ j[3] ^ j[2]};
  endfunction

  logic [4:0][3:0][4:0]       branch;
  logic [4:0][NPAIR-1:0][4:0] branch_same;
  logic [4:0][NPAIR-1:0][4:0] branch_cross;

  for (genvar stage = 0; stage < 5; stage++) begin : bmu
    sova_bmu u_bmu (
      .pair   ({1'b0, step_pair[stage]}),
      .branch (branch[stage])
    );

    for (genvar lane = 0; lane < NPAIR; lane++) begin : lanes
      localparam logic [6*ITER-1:0] BUTTERFLIES = butterfly_column(stage, lane);

      logic [19:0] words;
      logic [1:0]  label_same;
      logic [1:0]  label_cross;

      assign words = branch[stage];
      assign label_same = code_label(BUTTERFLIES[6 * phase_next +: 5]);
      assign label_cross = ~label_same;

      always_ff @(posedge clk) begin
        branch_same[stage][lane] <= words[5 * label_same +: 5];
        branch_cross[stage][lane] <= words[5 * label_cross +: 5];
      end
    end
  end

  // TAP SELECTS
  // Stage 0 of iteration 0 reads zero metrics, by selecting no tap.
  logic [4:0][NPAIR-1:0][1:0][1:0] select;

  for (genvar stage = 0; stage < 5; stage++) begin : selects
    for (genvar lane = 0; lane < NPAIR; lane++) begin : lanes
      for (genvar entry = 0; entry < 2; entry++) begin : entries
        localparam logic [2*ITER-1:0] TAPS = tap_column(stage, lane, entry);

        logic source_valid;

        assign source_valid = stage != 0 || iteration_valid_next[1];

        always_ff @(posedge clk) begin
          select[stage][lane][entry] <= TAPS[2 * phase_next +: 2] & {2{source_valid}};
        end
      end
    end
  end

  // BUTTERFLIES
  logic [4:0][NPAIR-1:0][1:0][9:0] metric_in;     // stage, lane, input
  logic [4:0][NPAIR-1:0][1:0][9:0] metric_out;    // stage, lane, side
  logic [4:0][NPAIR-1:0][1:0]      decision;
  logic [4:0][NPAIR-1:0][1:0][5:0] delta;

  for (genvar stage = 0; stage < 5; stage++) begin : stages
    for (genvar lane = 0; lane < NPAIR; lane++) begin : lanes
      sova_acs_butterfly u_butterfly (
        .metric_even   (metric_in[stage][lane][0]),
        .metric_odd    (metric_in[stage][lane][1]),
        .branch_same   (branch_same[stage][lane]),
        .branch_cross  (branch_cross[stage][lane]),
        .metric_low    (metric_out[stage][lane][0]),
        .metric_high   (metric_out[stage][lane][1]),
        .decision_low  (decision[stage][lane][0]),
        .decision_high (decision[stage][lane][1]),
        .delta_low     (delta[stage][lane][0]),
        .delta_high    (delta[stage][lane][1])
      );
    end
  end

  // NETWORKS
  logic [4:0][NPAIR-1:0][1:0][9:0] metric_head;

  for (genvar stage = 0; stage < 5; stage++) begin : links
    sova_acs_link #(.NPAIR(NPAIR), .STAGE(stage), .WIDTH(10)) u_link (
      .clk      (clk),
      .produced (metric_out[stage]),
      .select   (select[(stage + 1) % 5]),
      .head     (metric_head[stage]),
      .consumed (metric_in[(stage + 1) % 5])
    );
  end

  // DECISION STREAM
  logic [4:0]                      busy;
  logic [4:0]                      stage_valid;
  logic [4:0]                      valid_q;
  logic [4:0][NPAIR-1:0][4:0]      butterfly_q;
  logic [4:0][NPAIR-1:0][1:0]      decision_q;
  logic [4:0][NPAIR-1:0][1:0][5:0] delta_q;

  for (genvar stage = 0; stage < 5; stage++) begin : outputs
    localparam logic [ITER-1:0] OLDER = older_column(stage);
    localparam logic [6*ITER-1:0] IDLE = butterfly_column(stage, 0);

    assign busy[stage] = !IDLE[6 * phase + 5];
    assign stage_valid[stage] = busy[stage] && iteration_valid[OLDER[phase]];

    for (genvar lane = 0; lane < NPAIR; lane++) begin : lanes
      localparam logic [6*ITER-1:0] BUTTERFLIES = butterfly_column(stage, lane);

      always_ff @(posedge clk) begin
        butterfly_q[stage][lane] <= BUTTERFLIES[6 * phase +: 5];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= stage_valid;
    end
    decision_q <= decision;
    delta_q <= delta;
  end

  assign st_valid = valid_q & {5{fresh}};
  assign st_bfly = butterfly_q;
  assign st_dec = decision_q;
  assign st_delta = delta_q;

  // REGISTER EXCHANGE
  logic       row_valid;
  logic [2:0] row;
  logic       part;
  logic       row_write;

  localparam logic [4*ITER-1:0] ROWS = row_column();

  assign {part, row} = ROWS[4 * phase +: 4];
  assign row_valid = stage_valid[4] && int'(part) == 4 / NPAIR - 1;

  sova_reu #(.NPAIR(NPAIR)) u_reu (
    .clk         (clk),
    .rst         (rst),
    .select      (select),
    .decision    (decision),
    .row_valid   (row_valid),
    .row         (row),
    .part        (part),
    .row_write   (row_write),
    .row_address (surv_row),
    .row_data    (surv_data)
  );

  assign surv_we = row_write & fresh;

  // BEST STATE
  logic first_q;
  logic last_q;
  logic best_write;

  always_ff @(posedge clk) begin
    first_q <= phase == PHASE_W'(sova_acs_pkg::first_phase(NPAIR, 4));
    last_q <= phase == PHASE_W'(sova_acs_pkg::last_phase(NPAIR, 4));
  end

  sova_acs_best #(.NPAIR(NPAIR)) u_best (
    .clk        (clk),
    .rst        (rst),
    .valid      (valid_q[4]),
    .first      (first_q),
    .last       (last_q),
    .metric     (metric_head[4]),
    .butterfly  (butterfly_q[4]),
    .best_valid (best_write),
    .best_state (best_state)
  );

  assign best_valid = best_write & fresh;

endmodule
