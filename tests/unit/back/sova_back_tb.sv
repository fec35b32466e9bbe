// Unit testbench of the path-compare, release and monitor units against a behavioural trellis.
`timescale 1ns / 1ps
module sova_back_tb;

  parameter int NPAIR = 4;
  parameter int LATENCY = sova_pkg::LATENCY_STEPS;

  localparam int ITER = sova_pkg::iter_cycles(NPAIR);
  localparam int RELEASE = sova_pkg::RELEASE_CYCLES;
  localparam int MAX_PAIRS = 8000;
  localparam int WINDOW = 32;

  // RUN SETTINGS
  int    pairs = 3000;
  string rate = "full";                          // full, even, random, slow or overrun
  int    overrun_burst = 60;
  int    gap_every = 0;                          // a long gap after every gap_every-th pair
  int    gap_cycles = 400;
  string ml_timing = "early";                    // early, or late: just before array B needs them
  int    clear_every = 0;                        // cycles between counter clears
  int    erase_percent = 25;
  int    noise = 5;
  int    seed = 1;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #0.625 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DESIGN
  logic                  pair_acc = 1'b0;
  logic [10:0]           pair_data = '0;
  logic                  ml_valid = 1'b0;
  logic                  ml_bit = 1'b0;
  logic                  ovr = 1'b0;
  logic                  mis = 1'b0;
  logic                  cnt_clear = 1'b0;
  logic                  b_run;
  logic                  b_start;
  logic [54:0]           b_pairs;
  logic [4:0]            st_valid;
  logic [5*NPAIR*5-1:0]  st_bfly;
  logic [5*NPAIR*2-1:0]  st_dec;
  logic [5*NPAIR*12-1:0] st_delta;
  logic                  gclk;
  logic                  flags_valid;
  logic [24:0]           flags;
  logic                  res_valid;
  logic [2:0]            res_pair;
  logic [1:0]            res_bit;
  logic [11:0]           res_rel;
  logic                  dec_valid;
  logic                  dec_bit;
  logic [5:0]            dec_rel;
  logic                  dec_frame;
  logic                  rel_valid;
  logic                  rel_check;
  logic                  rel_bit;
  logic [5:0]            rel_state;
  logic [1:0]            rel_hard;
  logic [1:0]            rel_erase;
  logic [31:0]           cnt_bits;
  logic [31:0]           cnt_errors;
  logic [31:0]           cnt_overruns;
  logic [31:0]           cnt_mismatches;

  sova_dly #(.NPAIR(NPAIR)) u_dly (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .pair_acc  (pair_acc),
    .pair_data (pair_data),
    .b_run     (b_run),
    .b_start   (b_start),
    .b_pairs   (b_pairs)
  );

  sova_pcu #(.NPAIR(NPAIR)) u_pcu (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .b_st_valid  (st_valid),
    .b_st_bfly   (st_bfly),
    .b_st_dec    (st_dec),
    .b_st_delta  (st_delta),
    .b_start     (b_start),
    .b_pairs     (b_pairs),
    .ml_valid    (ml_valid),
    .ml_bit      (ml_bit),
    .gclk        (gclk),
    .flags_valid (flags_valid),
    .flags       (flags),
    .res_valid   (res_valid),
    .res_pair    (res_pair),
    .res_bit     (res_bit),
    .res_rel     (res_rel)
  );

  sova_rmu #(.NPAIR(NPAIR), .LATENCY(LATENCY)) u_rmu (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .pair_acc    (pair_acc),
    .gclk        (gclk),
    .flags_valid (flags_valid),
    .flags       (flags),
    .res_valid   (res_valid),
    .res_pair    (res_pair),
    .res_bit     (res_bit),
    .res_rel     (res_rel),
    .dec_valid   (dec_valid),
    .dec_bit     (dec_bit),
    .dec_rel     (dec_rel),
    .dec_frame   (dec_frame),
    .rel_valid   (rel_valid),
    .rel_check   (rel_check),
    .rel_bit     (rel_bit),
    .rel_state   (rel_state),
    .rel_hard    (rel_hard),
    .rel_erase   (rel_erase)
  );

  sova_mon u_mon (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ovr            (ovr),
    .mis            (mis),
    .cnt_clear      (cnt_clear),
    .rel_valid      (rel_valid),
    .rel_check      (rel_check),
    .rel_bit        (rel_bit),
    .rel_state      (rel_state),
    .rel_hard       (rel_hard),
    .rel_erase      (rel_erase),
    .cnt_bits       (cnt_bits),
    .cnt_errors     (cnt_errors),
    .cnt_overruns   (cnt_overruns),
    .cnt_mismatches (cnt_mismatches)
  );

  // TRELLIS
  bit [3:0]  soft_value [MAX_PAIRS][2];
  bit        erase [MAX_PAIRS][2];
  bit        frame [MAX_PAIRS];
  bit        info [MAX_PAIRS];
  bit [63:0] decision [MAX_PAIRS];
  bit [5:0]  delta [MAX_PAIRS][64];
  bit        ml [MAX_PAIRS];
  bit [5:0]  rel [MAX_PAIRS];
  int        errors [MAX_PAIRS];
  int        schedule [MAX_PAIRS];               // cycle in which pair_acc is high for the pair

  function automatic bit parity7(input bit [6:0] value);
    return ^value;
  endfunction

  function automatic int distance(input bit [3:0] value, input bit code, input bit erased);
    if (erased) return 0;
    return code ? 15 - int'(value) : int'(value);
  endfunction

  function automatic int signed10(input int value);
    int v;
    v = value & 1023;
    return (v >= 512) ? v - 1024 : v;
  endfunction

  function automatic bit [5:0] ml_state(input int t);
    bit [5:0] state;
    state = '0;
    for (int i = 1; i <= 6; i++) begin
      state[6 - i] = (t - i >= 0) ? ml[t - i] : 1'b0;
    end
    return state;
  endfunction

  task automatic build_trellis();
    int metric [64];
    int next_metric [64];
    int state;
    int best;
    int best_value;
    bit [5:0] competitor;

    // Channel: BPSK through noise, 4-bit soft values, rate-3/4 erasures, frames of 60 pairs.
    state = 0;
    for (int k = 0; k < pairs; k++) begin
      bit [6:0] register;
      info[k] = 1'($urandom_range(0, 1));
      register = {info[k], 6'(state)};
      for (int c = 0; c < 2; c++) begin
        bit code;
        int value;
        code = parity7(register & ((c == 0) ? 7'o171 : 7'o133));
        value = (code ? 15 : 0) + int'($urandom_range(0, 2 * noise)) - noise;
        if ($urandom_range(0, 99) < 8) begin
          value = int'($urandom_range(0, 15));
        end
        soft_value[k][c] = 4'((value < 0) ? 0 : (value > 15) ? 15 : value);
      end
      frame[k] = (k % 60) == 3;
      erase[k][0] = (k % 3 == 1) && ($urandom_range(0, 99) < erase_percent * 4);
      erase[k][1] = (k % 3 == 2) && ($urandom_range(0, 99) < erase_percent * 4);
      state = (int'(info[k]) << 5) | (state >> 1);
    end

    // ACS with 10-bit modulo metrics
    for (int s = 0; s < 64; s++) begin
      metric[s] = 0;
    end
    for (int t = 0; t < pairs; t++) begin
      for (int s = 0; s < 64; s++) begin
        int x [2];
        int diff;
        for (int e = 0; e < 2; e++) begin
          int p;
          bit [6:0] register;
          p = ((2 * s) & 63) | e;
          register = {1'(s >> 5), 6'(p)};
          x[e] = (metric[p] + distance(soft_value[t][0], parity7(register & 7'o171), erase[t][0])
                            + distance(soft_value[t][1], parity7(register & 7'o133), erase[t][1])) & 1023;
        end
        diff = signed10(x[1] - x[0]);
        decision[t][s] = diff < 0;
        delta[t][s] = 6'((diff < 0 ? -diff : diff) > 63 ? 63 : (diff < 0 ? -diff : diff));
        next_metric[s] = (diff < 0) ? x[1] : x[0];
      end
      metric = next_metric;
    end

    // ML bits from one trace over the whole stream
    best = 0;
    best_value = 0;
    for (int s = 1; s < 64; s++) begin
      if (signed10(metric[s] - metric[0]) < best_value) begin
        best = s;
        best_value = signed10(metric[s] - metric[0]);
      end
    end
    state = best;
    for (int t = pairs - 1; t >= 0; t--) begin
      ml[t] = 1'(state >> 5);
      state = ((state << 1) & 63) | int'(decision[t][state]);
    end

    // Reliability by the rule of the specification
    for (int j = 0; j < pairs; j++) begin
      rel[j] = 6'd63;
    end
    for (int r = 0; r + 7 <= pairs; r++) begin
      bit [5:0] value;
      value = delta[r + 6][ml_state(r + 7)];
      competitor = ml_state(r + 6) ^ 6'd1;
      for (int i = 0; i < WINDOW && r - i >= 0; i++) begin
        if (i > 0) begin
          competitor = {competitor[4:0], decision[r + 6 - i][competitor]};
        end
        if (competitor[0] != ml[r - i] && value < rel[r - i]) begin
          rel[r - i] = value;
        end
      end
    end

    // Channel errors seen by the monitor
    for (int k = 0; k < pairs; k++) begin
      bit [6:0] register;
      register = {ml[k], ml_state(k)};
      errors[k] = 0;
      for (int c = 0; c < 2; c++) begin
        if (k >= 6 && !erase[k][c] && soft_value[k][c][3] != parity7(register & ((c == 0) ? 7'o171 : 7'o133))) begin
          errors[k]++;
        end
      end
    end
  endtask

  // PAIR TIMING
  // Each pair goes at the first cycle at or after its wish that keeps the source within
  // 5 pairs in any ITER consecutive cycles.
  task automatic build_schedule();
    int wish;
    if (rate == "overrun") begin
      build_overrun();
      return;
    end
    wish = 20;
    for (int k = 0; k < pairs; k++) begin
      int at;
      if (k > 0) begin
        case (rate)
          "even": wish = 20 + (k * ITER) / 5;
          "random": wish = schedule[k - 1] + 1 + (($urandom_range(0, 3) == 0) ? int'($urandom_range(0, 12)) : 0);
          "slow": wish = schedule[k - 1] + int'($urandom_range(10, 60));
          default: wish = schedule[k - 1] + 1;
        endcase
        if (gap_every > 0 && k % gap_every == 0) begin
          wish = schedule[k - 1] + gap_cycles;
        end
      end
      at = wish;
      if (k > 0 && at <= schedule[k - 1]) begin
        at = schedule[k - 1] + 1;
      end
      if (k >= 5 && at < schedule[k - 5] + ITER) begin
        at = schedule[k - 5] + ITER;
      end
      schedule[k] = at;
    end
  endtask

  // A source that sends one pair a cycle in bursts of overrun_burst cycles. The pairs that the
  // input stage accepts follow its rule: a pair is dropped while 10 wait, and array A takes five
  // once five wait and ITER cycles have passed since its last start.
  task automatic build_overrun();
    int waiting;
    int age;
    bit start;
    int at;
    int k;
    waiting = 0;
    age = ITER;
    start = 1'b0;
    at = 20;
    k = 0;
    while (k < pairs) begin
      bit send;
      bit take;
      int waiting_next;
      int age_next;
      send = ((at - 20) % (overrun_burst + gap_cycles)) < overrun_burst;
      take = send && waiting < 10;
      if (take) begin
        schedule[k] = at;
        k++;
      end
      waiting_next = waiting + int'(take) - (start ? 5 : 0);
      age_next = start ? 1 : (age == ITER) ? age : age + 1;
      start = waiting_next >= 5 && age_next == ITER;
      waiting = waiting_next;
      age = age_next;
      at++;
    end
  endtask

  // ARRAY B
  // The stream follows the array's own schedule tables: stage s works on butterfly
  // sova_acs_pkg::butterfly(NPAIR, s, phase, lane), and stages 3 and 4 end their step in
  // the next frame. The gate is open while b_run is high, and outputs are qualified by fresh.
  int        array_phase = 0;
  int        array_iteration = -1;                // newest iteration started
  logic      fresh = 1'b0;
  logic [4:0] valid_q = '0;

  always @(posedge clk) begin
    fresh <= b_run;
    if (rst) begin
      array_phase = 0;
      array_iteration = -1;
      valid_q <= '0;
    end else if (b_run) begin
      for (int s = 0; s < 5; s++) begin
        int iteration;
        iteration = array_iteration - sova_acs_pkg::older(NPAIR, s, array_phase);
        valid_q[s] <= sova_acs_pkg::butterfly(NPAIR, s, array_phase, 0) >= 0 && iteration >= 0;
        for (int lane = 0; lane < NPAIR; lane++) begin
          int j;
          int t;
          j = sova_acs_pkg::butterfly(NPAIR, s, array_phase, lane);
          t = 5 * iteration + s;
          st_bfly[(s * NPAIR + lane) * 5 +: 5] <= 5'(j);
          if (j >= 0 && iteration >= 0 && t < pairs) begin
            st_dec[(s * NPAIR + lane) * 2 +: 2] <= {decision[t][j + 32], decision[t][j]};
            st_delta[(s * NPAIR + lane) * 12 +: 12] <= {delta[t][j + 32], delta[t][j]};
          end
        end
      end
      if (b_start && array_phase == 0) begin
        array_iteration = array_iteration + 1;
        array_phase = 1;
      end else if (array_phase != 0) begin
        array_phase = (array_phase + 1) % ITER;
      end
    end
  end

  assign st_valid = valid_q & {5{fresh}};

  // STIMULUS
  int next_pair = 0;
  int next_ml = 0;
  int ml_allowed = 0;                             // bits that may be delivered
  int b_iterations = 0;

  always @(posedge clk) begin
    if (b_start) begin
      b_iterations <= b_iterations + 1;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      #0.1;
      pair_acc <= 1'b0;
      if (next_pair < pairs && schedule[next_pair] == cycle) begin
        pair_acc <= 1'b1;
        pair_data <= {frame[next_pair], erase[next_pair][1], erase[next_pair][0],
                      soft_value[next_pair][1], soft_value[next_pair][0]};
        next_pair++;
      end

      // ML bits, in order and one a cycle. Iteration n needs u(5n+4) before its start.
      ml_allowed = 5 * b_iterations + 5;
      if (ml_timing != "late" && next_pair - 95 > ml_allowed) begin
        ml_allowed = next_pair - 95;
      end
      ml_valid <= 1'b0;
      if (next_ml < ml_allowed && next_ml < pairs) begin
        ml_valid <= 1'b1;
        ml_bit <= ml[next_ml];
        next_ml++;
      end

      ovr <= $urandom_range(0, 199) == 0;
      mis <= $urandom_range(0, 149) == 0;
      cnt_clear <= clear_every > 0 && cycle % clear_every == clear_every - 1;
    end
  end

  // CHECKS
  int released = 0;
  int filled [MAX_PAIRS];
  int presented [MAX_PAIRS];
  int segments_written = 0;
  int failures = 0;
  int due [$];                                   // cycles in which the next bits are due
  int accepted = 0;
  longint expect_bits = 0;
  longint expect_errors = 0;
  longint expect_overruns = 0;
  longint expect_mismatches = 0;
  int min_margin = 1000000;
  int stage_margin [5] = '{1000000, 1000000, 1000000, 1000000, 1000000};

  // A signal high in cycle c is seen here with cycle == c. Pair k+L accepted at edge c has
  // pair_acc high in cycle c, and bit k must be presented in cycle c+R.
  always @(posedge clk) begin
    if (!rst) begin
      if (pair_acc) begin
        if (accepted >= LATENCY) begin
          due.push_back(cycle + RELEASE);
        end
        accepted++;
      end
      if (dec_valid) begin
        if (due.size() == 0 || due[0] != cycle) begin
          $display("BENCH FAIL: bit %0d presented in cycle %0d, due in %0d", released, cycle,
                   (due.size() == 0) ? -1 : due[0]);
          failures++;
        end else if (released >= pairs || dec_bit !== ml[released] || dec_rel !== rel[released]
                     || dec_frame !== frame[released]) begin
          $display("BENCH FAIL: bit %0d is %0d rel %0d frame %0d, expected %0d rel %0d frame %0d", released,
                   dec_bit, dec_rel, dec_frame, ml[released], rel[released], frame[released]);
          failures++;
        end
        if (due.size() > 0) begin
          void'(due.pop_front());
        end
        if (released < MAX_PAIRS) begin
          presented[released] = cycle;
        end
        released++;
      end else if (dec_bit !== 1'b0 || dec_rel !== 6'd0 || dec_frame !== 1'b0) begin
        $display("BENCH FAIL: dec outputs not 0 while dec_valid is low in cycle %0d", cycle);
        failures++;
      end
      if (due.size() > 0 && due[0] < cycle) begin
        $display("BENCH FAIL: bit %0d due in cycle %0d was not presented", released, due[0]);
        failures++;
        void'(due.pop_front());
      end
      if (failures > 10 && !$test$plusargs("keep_going")) begin
        $display("BENCH FAIL: too many failures");
        $finish;
      end
    end
  end

  // Margin of every bit: cycles from the sweep result to the cycle in which the release reads
  // it. Negative means it was presented before it was ready.

  always @(posedge clk) begin
    if (!rst) begin
      if (res_valid) begin
        filled[16 * segments_written + 2 * int'(res_pair)] = cycle;
        filled[16 * segments_written + 2 * int'(res_pair) + 1] = cycle;
        if (res_pair == 3'd0) begin
          segments_written++;
        end
      end
    end
  end

  function automatic int margin_of(input int k);
    return presented[k] - 1 - filled[k];
  endfunction

  // Counter model: the monitor counts the events of cycle c at edge c+1.
  int monitored = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (cnt_clear) begin
        expect_bits = 0;
        expect_errors = 0;
        expect_overruns = 0;
        expect_mismatches = 0;
      end
      if (rel_valid) begin
        expect_bits++;
        expect_errors += errors[monitored];
        monitored++;
      end
      expect_overruns += int'(ovr);
      expect_mismatches += int'(mis);
    end
  end

  always @(negedge clk) begin
    if (!rst && (cnt_bits != 32'(expect_bits) || cnt_errors != 32'(expect_errors)
                 || cnt_overruns != 32'(expect_overruns) || cnt_mismatches != 32'(expect_mismatches))) begin
      $display("BENCH FAIL: counters %0d %0d %0d %0d, expected %0d %0d %0d %0d in cycle %0d", cnt_bits, cnt_errors,
               cnt_overruns, cnt_mismatches, expect_bits, expect_errors, expect_overruns, expect_mismatches, cycle);
      failures++;
    end
  end

  // RUN
  initial begin
    void'($value$plusargs("pairs=%d", pairs));
    void'($value$plusargs("rate=%s", rate));
    void'($value$plusargs("gap_every=%d", gap_every));
    void'($value$plusargs("gap_cycles=%d", gap_cycles));
    void'($value$plusargs("burst=%d", overrun_burst));
    void'($value$plusargs("ml=%s", ml_timing));
    void'($value$plusargs("clear_every=%d", clear_every));
    void'($value$plusargs("seed=%d", seed));
    if (pairs > MAX_PAIRS) begin
      pairs = MAX_PAIRS;
    end
    void'($urandom(seed));
    for (int k = 0; k < MAX_PAIRS; k++) begin
      filled[k] = 1000000000;
    end
    build_trellis();
    build_schedule();

    repeat (8) @(posedge clk);
    #0.1;
    rst = 1'b0;

    wait (next_pair == pairs);
    repeat (2000) @(posedge clk);

    // Segment [a, a+16) waits for step a+52, which is stage (a+52) mod 5 of array B.
    for (int k = 0; k < released && k < pairs; k++) begin
      int stage;
      stage = (k - k % 16 + 52) % 5;
      if (margin_of(k) < stage_margin[stage]) begin
        stage_margin[stage] = margin_of(k);
      end
      if (margin_of(k) < min_margin) begin
        min_margin = margin_of(k);
      end
    end
    $display("back: least margin by stage of step a+52: %0d %0d %0d %0d %0d", stage_margin[0], stage_margin[1],
             stage_margin[2], stage_margin[3], stage_margin[4]);
    if (released != pairs - LATENCY) begin
      $display("BENCH FAIL: %0d bits released, expected %0d", released, pairs - LATENCY);
      failures++;
    end
    $display("back: NPAIR %0d rate %s gaps %0d/%0d ml %s: %0d bits, %0d cycles, min margin %0d cycles",
             NPAIR, rate, gap_every, gap_cycles, ml_timing, released, cycle, min_margin);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(1.25 * 400000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
