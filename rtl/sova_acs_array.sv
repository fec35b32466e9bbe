// In-place ACS array: five stages of NPAIR butterflies in a ring, one iteration of five steps per frame.
module sova_acs_array #(
  parameter int NPAIR = 4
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
  // gate is forced open during reset) do not advance the schedule.
  logic [PHASE_W-1:0] phase;
  logic [PHASE_W-1:0] phase_next;
  logic               frame_edge;
  logic [1:0]         iteration_valid;       // [0] iteration of the latest start, [1] the one before
  logic [1:0]         iteration_valid_next;

  assign frame_edge = start && phase == '0;

  always_comb begin
    if (rst) begin
      phase_next = '0;
      iteration_valid_next = 2'b00;
    end else begin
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
  end

  always_ff @(posedge clk) begin
    phase <= phase_next;
    iteration_valid <= iteration_valid_next;
  end

  // STEP PAIRS
  // Stage s keeps the pair of step 5n+s from two cycles before its first
  // butterfly to the end of its window, which for the later stages runs into
  // the next frame.
  logic [4:1][9:0] pair_hold;
  logic [4:0][9:0] step_pair;

  always_ff @(posedge clk) begin
    if (frame_edge) begin
      for (int stage = 1; stage < 5; stage++) begin
        pair_hold[stage] <= pairs[11 * stage +: 10];
      end
      step_pair[0] <= pairs[9:0];
    end
    for (int stage = 1; stage < 5; stage++) begin
      if (phase == PHASE_W'(sova_acs_pkg::pair_load(NPAIR, stage))) begin
        step_pair[stage] <= pair_hold[stage];
      end
    end
  end

  // BRANCH METRICS
  logic [4:0][3:0][4:0]      branch;
  logic [4:0][NPAIR-1:0][4:0] branch_same;
  logic [4:0][NPAIR-1:0][4:0] branch_cross;

  for (genvar stage = 0; stage < 5; stage++) begin : bmu
    sova_bmu u_bmu (
      .pair   ({1'b0, step_pair[stage]}),
      .branch (branch[stage])
    );
  end

  // Code bits of butterfly j for input bit 0 from state 2j are
  // c0 = j4^j3^j2 and c1 = j3^j2^j0.
  function automatic logic [1:0] code_label(input int butterfly);
    logic [4:0] j;
    j = 5'(butterfly);
    return {j[3] ^ j[2] ^ j[0], j[4] ^ j[3] ^ j[2]};
  endfunction

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < 5; stage++) begin
      for (int lane = 0; lane < NPAIR; lane++) begin
        branch_same[stage][lane] <= branch[stage][code_label(sova_acs_pkg::butterfly(NPAIR, stage, int'(phase_next), lane))];
        branch_cross[stage][lane] <= branch[stage][~code_label(sova_acs_pkg::butterfly(NPAIR, stage, int'(phase_next), lane))];
      end
    end
  end

  // TAP SELECTS
  // Stage 0 of iteration 0 reads zero metrics, by selecting no tap.
  logic [4:0][NPAIR-1:0][1:0][1:0] select;

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < 5; stage++) begin
      for (int lane = 0; lane < NPAIR; lane++) begin
        for (int entry = 0; entry < 2; entry++) begin
          for (int tap = 0; tap < 2; tap++) begin
            select[stage][lane][entry][tap] <= sova_acs_pkg::tap_use(NPAIR, stage, int'(phase_next), lane, entry) == tap
                                               && (stage != 0 || iteration_valid_next[1]);
          end
        end
      end
    end
  end

  // BUTTERFLIES
  logic [4:0][NPAIR-1:0][1:0][9:0] metric_in;     // stage, lane, input
  logic [4:0][NPAIR-1:0][1:0][9:0] metric_out;    // stage, lane, output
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

  always_comb begin
    for (int stage = 0; stage < 5; stage++) begin
      busy[stage] = sova_acs_pkg::butterfly(NPAIR, stage, int'(phase), 0) >= 0;
      stage_valid[stage] = busy[stage] && iteration_valid[sova_acs_pkg::older(NPAIR, stage, int'(phase))];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= stage_valid;
    end
    for (int stage = 0; stage < 5; stage++) begin
      for (int lane = 0; lane < NPAIR; lane++) begin
        butterfly_q[stage][lane] <= 5'(sova_acs_pkg::butterfly(NPAIR, stage, int'(phase), lane));
      end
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

  assign row = 3'(sova_acs_pkg::row_at(NPAIR, int'(phase)));
  assign part = 1'(sova_acs_pkg::part_at(NPAIR, int'(phase)));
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
