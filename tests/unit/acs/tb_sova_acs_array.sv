// Unit testbench of sova_acs_array against a state-order trellis.
module tb_sova_acs_array;

  parameter int NPAIR = 4;
  parameter int FRAMES = 3000;

  localparam int ITER = sova_pkg::iter_cycles(NPAIR);
  localparam int CYCLES_PER_STEP = 32 / NPAIR;
  localparam int MAX_ITERATIONS = FRAMES + 8;
  localparam int MAX_STEPS = 5 * MAX_ITERATIONS;
  localparam int PRINT_LIMIT = 20;

  // CLOCK AND GATE
  logic clock = 1'b0;
  logic enable = 1'b1;
  logic enable_latch;
  logic gated_clock;
  logic fresh = 1'b0;

  always #5 clock = ~clock;

  always_latch begin
    if (!clock) begin
      enable_latch = enable;
    end
  end

  assign gated_clock = clock & enable_latch;

  always @(posedge clock) begin
    fresh <= enable;
  end

  // DEVICE UNDER TEST
  logic                    rst = 1'b1;
  logic                    start = 1'b0;
  logic [54:0]             pairs = '0;
  logic [4:0]              st_valid;
  logic [5*NPAIR*5-1:0]    st_bfly;
  logic [5*NPAIR*2-1:0]    st_dec;
  logic [5*NPAIR*12-1:0]   st_delta;
  logic                    surv_we;
  logic [2:0]              surv_row;
  logic [39:0]             surv_data;
  logic                    best_valid;
  logic [5:0]              best_state;

  sova_acs_array #(.NPAIR(NPAIR)) dut (
    .clk        (gated_clock),
    .rst        (rst),
    .fresh      (fresh),
    .start      (start),
    .pairs      (pairs),
    .st_valid   (st_valid),
    .st_bfly    (st_bfly),
    .st_dec     (st_dec),
    .st_delta   (st_delta),
    .surv_we    (surv_we),
    .surv_row   (surv_row),
    .surv_data  (surv_data),
    .best_valid (best_valid),
    .best_state (best_state)
  );

  // STIMULUS STATE
  int          frames_given;
  int          frame_cycle;
  int          gap_left;
  int          reset_left;
  int          resets;
  int          gaps;
  int          back_to_back;
  int          cycles;
  int          next_reset;
  bit          open_after_reset;
  int          last_start;
  bit [ITER:0] phases_seen [7];     // st_valid[0..4], surv_we, best_valid
  int          run_left;
  int          run_kind;
  logic [10:0] run_pair;

  // REFERENCE TRELLIS
  int         failures;
  int         checks;
  logic [9:0] metric [64];
  bit         decision_ref [MAX_STEPS][64];
  logic [5:0] delta_ref [MAX_STEPS][64];
  logic [4:0] path_ref [MAX_ITERATIONS][64];
  logic [5:0] best_ref [MAX_ITERATIONS];
  int         steps_given;
  int         wraps;
  longint     growth;

  function automatic int parity(input int value);
    return $countones(value) & 1;
  endfunction

  function automatic int distance(input int value, input int code, input int erased);
    if (erased != 0)
      return 0;
    return code != 0 ? 15 - value : value;
  endfunction

  task automatic reference_reset();
    for (int state = 0; state < 64; state++) begin
      metric[state] = '0;
    end
    steps_given = 0;
  endtask

  task automatic reference_step(input logic [10:0] pair);
    logic [9:0] next_metric [64];
    int soft0;
    int soft1;
    int step;
    soft0 = int'(pair[3:0]);
    soft1 = int'(pair[7:4]);
    step = steps_given;
    for (int state = 0; state < 64; state++) begin
      int bit_in;
      int candidate [2];
      logic [9:0] sum [2];
      logic [9:0] difference;
      int magnitude;
      bit_in = state >> 5;
      for (int entry = 0; entry < 2; entry++) begin
        int previous;
        int shift_register;
        int branch;
        previous = ((2 * state) & 63) | entry;
        shift_register = (bit_in << 6) | previous;
        branch = distance(soft0, parity(shift_register & 'o171), int'(pair[8]))
               + distance(soft1, parity(shift_register & 'o133), int'(pair[9]));
        candidate[entry] = previous;
        sum[entry] = metric[previous] + 10'(branch);
      end
      difference = sum[1] - sum[0];
      decision_ref[step][state] = difference[9];
      next_metric[state] = difference[9] ? sum[1] : sum[0];
      magnitude = difference[9] ? 1024 - int'(difference) : int'(difference);
      delta_ref[step][state] = magnitude > 63 ? 6'd63 : 6'(magnitude);
    end
    for (int state = 0; state < 64; state++) begin
      if (next_metric[state] < metric[state] && state == 0) begin
        wraps++;
      end
      metric[state] = next_metric[state];
    end
    steps_given++;
    if (steps_given % 5 == 0) begin
      reference_iteration_end(steps_given / 5 - 1);
    end
  endtask

  // Partial paths by trace-back over the iteration's five steps, and the best
  // state by a scan in state order.
  task automatic reference_iteration_end(input int iteration);
    int best;
    for (int state = 0; state < 64; state++) begin
      int trace;
      logic [4:0] path;
      trace = state;
      for (int back = 4; back >= 0; back--) begin
        path[back] = decision_ref[5 * iteration + back][trace];
        trace = ((trace << 1) & 63) | int'(path[back]);
      end
      if (trace != ((state & 1) << 5 | int'(path))) begin
        $display("ERROR: reference path of state %0d does not start at {s[0], p}", state);
        failures++;
      end
      path_ref[iteration][state] = path;
    end
    best = 0;
    for (int state = 1; state < 64; state++) begin
      logic [9:0] difference;
      difference = metric[state] - metric[best];
      if (difference[9]) begin
        best = state;
      end
    end
    best_ref[iteration] = 6'(best);
  endtask

  // CHECKER
  int stage_iteration [5];
  int stage_cycles [5];
  bit seen [5][32];
  int row_iteration;
  int row_expected;
  int best_iteration;

  task automatic fail(input string message);
    failures++;
    if (failures <= PRINT_LIMIT) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic checker_reset();
    for (int stage = 0; stage < 5; stage++) begin
      stage_iteration[stage] = 0;
      stage_cycles[stage] = 0;
      for (int j = 0; j < 32; j++) begin
        seen[stage][j] = 1'b0;
      end
    end
    row_iteration = 0;
    row_expected = 0;
    best_iteration = 0;
  endtask

  // Control outputs must be known from the end of the first reset on, which
  // only a four-state simulator can show.
  task automatic check_outputs();
    if (cycles > 2 && $isunknown({st_valid, surv_we, best_valid})) begin
      fail("unknown control output");
    end
    if (cycles - last_start <= ITER) begin
      for (int kind = 0; kind < 7; kind++) begin
        if (kind < 5 ? st_valid[kind] : kind == 5 ? surv_we : best_valid) begin
          phases_seen[kind][cycles - last_start] = 1'b1;
        end
      end
    end
    for (int stage = 0; stage < 5; stage++) begin
      if (st_valid[stage]) begin
        int step;
        step = 5 * stage_iteration[stage] + stage;
        if (step >= steps_given) begin
          fail($sformatf("stage %0d gives step %0d before its pair was given", stage, step));
        end else begin
          for (int lane = 0; lane < NPAIR; lane++) begin
            int j;
            logic [1:0] decisions;
            logic [11:0] deltas;
            if ($isunknown(st_bfly[(stage * NPAIR + lane) * 5 +: 5])) begin
              fail($sformatf("stage %0d lane %0d butterfly index unknown", stage, lane));
            end
            j = int'(st_bfly[(stage * NPAIR + lane) * 5 +: 5]);
            decisions = st_dec[(stage * NPAIR + lane) * 2 +: 2];
            deltas = st_delta[(stage * NPAIR + lane) * 12 +: 12];
            if (seen[stage][j]) begin
              fail($sformatf("stage %0d step %0d butterfly %0d given twice", stage, step, j));
            end
            seen[stage][j] = 1'b1;
            checks++;
            if (decisions[0] !== decision_ref[step][j] || decisions[1] !== decision_ref[step][j + 32]) begin
              fail($sformatf("step %0d butterfly %0d decisions %b, expected %b%b", step, j, decisions,
                             decision_ref[step][j + 32], decision_ref[step][j]));
            end
            if (deltas[5:0] !== delta_ref[step][j] || deltas[11:6] !== delta_ref[step][j + 32]) begin
              fail($sformatf("step %0d butterfly %0d deltas %0d %0d, expected %0d %0d", step, j, deltas[5:0],
                             deltas[11:6], delta_ref[step][j], delta_ref[step][j + 32]));
            end
          end
          stage_cycles[stage]++;
          if (stage_cycles[stage] == CYCLES_PER_STEP) begin
            for (int j = 0; j < 32; j++) begin
              if (!seen[stage][j]) begin
                fail($sformatf("step %0d missed butterfly %0d", step, j));
              end
              seen[stage][j] = 1'b0;
            end
            stage_cycles[stage] = 0;
            stage_iteration[stage]++;
          end
        end
      end
    end

    if (surv_we) begin
      if (5 * row_iteration + 5 > steps_given) begin
        fail($sformatf("survivor row of iteration %0d before its pairs were given", row_iteration));
      end else begin
        if ($isunknown(surv_row) || int'(surv_row) != row_expected) begin
          fail($sformatf("iteration %0d row %0d, expected row %0d", row_iteration, surv_row, row_expected));
        end
        for (int slot = 0; slot < 8; slot++) begin
          int state;
          state = sova_acs_pkg::surv_state(row_expected, slot);
          checks++;
          if (surv_data[5 * slot +: 5] !== path_ref[row_iteration][state]) begin
            fail($sformatf("iteration %0d state %0d path %b, expected %b", row_iteration, state,
                           surv_data[5 * slot +: 5], path_ref[row_iteration][state]));
          end
        end
      end
      row_expected++;
      if (row_expected == 8) begin
        row_expected = 0;
        row_iteration++;
      end
    end

    if (best_valid) begin
      checks++;
      if (row_iteration <= best_iteration) begin
        fail($sformatf("best state of iteration %0d before its rows", best_iteration));
      end else if (best_state !== best_ref[best_iteration]) begin
        fail($sformatf("iteration %0d best state %0d, expected %0d", best_iteration, best_state,
                       best_ref[best_iteration]));
      end
      best_iteration++;
    end
  endtask

  // STIMULUS
  // Pairs come in runs of one kind: random soft values with erasures,
  // saturated values, or one repeated pair that drives the metrics round
  // their modulo range.

  function automatic logic [10:0] next_pair();
    logic [3:0] soft0;
    logic [3:0] soft1;
    logic erase0;
    logic erase1;
    if (run_left == 0) begin
      run_kind = $urandom_range(0, 3);
      run_left = run_kind == 3 ? $urandom_range(50, 400) : $urandom_range(5, 100);
      run_pair = 11'($urandom);
      run_pair[9:8] = 2'($urandom_range(0, 2));
    end
    run_left--;
    soft0 = 4'($urandom);
    soft1 = 4'($urandom);
    erase0 = $urandom_range(0, 5) == 0;
    erase1 = $urandom_range(0, 5) == 0;
    case (run_kind)
      1: begin
        soft0 = {4{soft0[0]}};
        soft1 = {4{soft1[0]}};
      end
      2: begin
        erase0 = $urandom_range(0, 1) == 0;
        erase1 = !erase0 && $urandom_range(0, 1) == 0;
      end
      3: return run_pair;
      default: ;
    endcase
    return {1'($urandom), erase1, erase0, soft1, soft0};
  endfunction


  // Pairs carry noise outside the start cycle, since the array must not read them there.
  task automatic drive();
    start <= 1'b0;
    pairs <= {23'($urandom), $urandom};
    // Resets stop after three quarters of the frames, so that the final
    // count covers a long stream.
    if (cycles == next_reset && frames_given < FRAMES * 3 / 4) begin
      reset_left = $urandom_range(1, 3);
      next_reset = cycles + $urandom_range(ITER * 40, ITER * 400);
      resets++;
    end
    if (reset_left > 0) begin
      rst <= 1'b1;
      enable <= 1'b1;
      reset_left--;
      frame_cycle = -1;
      gap_left = $urandom_range(0, 1) == 0 ? 0 : $urandom_range(1, 30);
      open_after_reset = $urandom_range(0, 1) == 1;
      reference_reset();
      checker_reset();
      return;
    end
    rst <= 1'b0;
    if (frame_cycle >= 0 && frame_cycle < ITER - 1) begin
      frame_cycle++;
      enable <= 1'b1;
      return;
    end
    // Before the first frame after a reset the gate may stay open, and the
    // array must then wait for start.
    if (gap_left > 0) begin
      gap_left--;
      enable <= open_after_reset && steps_given == 0;
      frame_cycle = -1;
      return;
    end
    if (frames_given >= FRAMES) begin
      enable <= 1'b0;
      frame_cycle = -1;
      return;
    end
    begin
      logic [54:0] frame_pairs;
      for (int index = 0; index < 5; index++) begin
        frame_pairs[11 * index +: 11] = next_pair();
        reference_step(frame_pairs[11 * index +: 11]);
      end
      pairs <= frame_pairs;
    end
    start <= 1'b1;
    enable <= 1'b1;
    last_start = cycles;
    frame_cycle = 0;
    frames_given++;
    if ($urandom_range(0, 2) == 0) begin
      gap_left = $urandom_range(1, 3 * ITER);
      gaps++;
    end else begin
      gap_left = 0;
      back_to_back++;
    end
  endtask

  // RUN
  initial begin
    int seed;
    int total_steps;
    bit finished;
    failures = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int state = 0; state < 64; state++) begin
      if (sova_acs_pkg::surv_state(sova_acs_pkg::surv_row_of(state), sova_acs_pkg::surv_slot_of(state)) != state) begin
        fail($sformatf("survivor map inverse fails at state %0d", state));
      end
    end
    checks = 0;
    run_left = 0;
    last_start = -100;
    for (int kind = 0; kind < 7; kind++) begin
      phases_seen[kind] = '0;
    end
    frames_given = 0;
    frame_cycle = -1;
    gap_left = 0;
    reset_left = 2;
    cycles = 0;
    next_reset = $urandom_range(ITER * 40, ITER * 120);
    reference_reset();
    checker_reset();
    finished = 1'b0;
    while (!finished) begin
      @(negedge clock);
      check_outputs();
      if (frames_given >= FRAMES && frame_cycle < 0 && reset_left == 0) begin
        finished = 1'b1;
      end else begin
        drive();
        cycles++;
      end
    end

    // Flush the last iteration through one more frame, which is not checked.
    total_steps = steps_given;
    for (int index = 0; index < 3 * ITER; index++) begin
      @(negedge clock);
      check_outputs();
      rst <= 1'b0;
      start <= index == 0;
      enable <= index < ITER;
      if (index == 0) begin
        logic [54:0] frame_pairs;
        for (int step = 0; step < 5; step++) begin
          frame_pairs[11 * step +: 11] = next_pair();
          reference_step(frame_pairs[11 * step +: 11]);
        end
        pairs <= frame_pairs;
      end
    end

    for (int stage = 0; stage < 5; stage++) begin
      if (stage_iteration[stage] < total_steps / 5) begin
        fail($sformatf("stage %0d gave %0d iterations of %0d", stage, stage_iteration[stage], total_steps / 5));
      end
    end
    if (row_iteration < total_steps / 5 || best_iteration < total_steps / 5) begin
      fail($sformatf("%0d iterations of rows and %0d best states of %0d", row_iteration, best_iteration,
                     total_steps / 5));
    end
    for (int kind = 0; kind < 7; kind++) begin
      string name;
      string line;
      if (kind < 5) begin
        name = $sformatf("st_valid[%0d]", kind);
      end else if (kind == 5) begin
        name = "surv_we";
      end else begin
        name = "best_valid";
      end
      line = "";
      for (int phase = 0; phase <= ITER; phase++) begin
        if (phases_seen[kind][phase]) begin
          line = {line, $sformatf(" %0d", phase)};
        end
      end
      $display("NPAIR %0d: %s valid at cycles%s after the latest start", NPAIR, name, line);
    end
    $display("NPAIR %0d: %0d frames, %0d resets, %0d gaps, %0d back to back, %0d metric wraps of state 0",
             NPAIR, frames_given, resets, gaps, back_to_back, wraps);
    $display("NPAIR %0d: %0d butterfly, row and best-state outputs checked, %0d iterations since the last reset",
             NPAIR, checks, total_steps / 5);
    if (failures == 0) begin
      $display("acs_array_npair%0d: 1 passed, 0 failed", NPAIR);
    end else begin
      $display("acs_array_npair%0d: 0 passed, 1 failed (%0d mismatches)", NPAIR, failures);
      $fatal(1, "mismatches found");
    end
    $finish;
  end

endmodule
