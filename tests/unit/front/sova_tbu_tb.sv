// Unit testbench of the trace-back unit against a behavioural trellis.
`timescale 1ns / 1ps
module sova_tbu_tb;

  localparam int ITERS = 260;
  localparam int STEPS = 5 * ITERS;
  localparam int CYCLES = 40 * ITERS + 4000;

  int iter_cycles = 12;                          // cycles between iteration starts at the full rate
  int row_offset = 6;                            // first row after the iteration start
  int row_spacing = 1;
  int best_offset = 15;                          // best state after the iteration start
  int gap_percent = 0;                           // chance of a longer gap before an iteration
  int noise_percent = 4;                         // chance of a wild soft value
  int seed = 1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic surv_we = 1'b0;
  logic [2:0] surv_row = '0;
  logic [39:0] surv_data = '0;
  logic best_valid = 1'b0;
  logic [5:0] best_state = '0;
  logic ml_valid;
  logic ml_bit;

  always #0.625 clk = ~clk;

  sova_tbu dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .surv_we    (surv_we),
    .surv_row   (surv_row),
    .surv_data  (surv_data),
    .best_valid (best_valid),
    .best_state (best_state),
    .ml_valid   (ml_valid),
    .ml_bit     (ml_bit)
  );

  // TRELLIS
  bit         info [STEPS];
  logic [5:0] partial [ITERS][64];
  logic [5:0] best [ITERS];
  bit         decision [STEPS][64];

  int unsigned random_state = 1;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int parity7(input int value);
    return $countones(value & 7'h7f) & 1;
  endfunction

  function automatic int distance(input int value, input int code);
    return code ? 15 - value : value;
  endfunction

  function automatic int channel(input int code);
    int level;
    if ((random32() % 100) < noise_percent) begin
      level = random32() % 16;
    end else begin
      level = random32() % 5;
    end
    return code ? 15 - level : level;
  endfunction

  task automatic build_trellis();
    int encoder = 0;
    int soft0 [STEPS];
    int soft1 [STEPS];
    int metric [64];
    int next [64];
    int path [64];
    int newer [64];
    for (int t = 0; t < STEPS; t++) begin
      int reg7;
      info[t] = 1'(random32() & 1);
      reg7 = (int'(info[t]) << 6) | encoder;
      soft0[t] = channel(parity7(reg7 & 'o171));
      soft1[t] = channel(parity7(reg7 & 'o133));
      encoder = (int'(info[t]) << 5) | (encoder >> 1);
    end
    for (int s = 0; s < 64; s++) begin
      metric[s] = 0;
    end
    for (int t = 0; t < STEPS; t++) begin
      int low = 1 << 30;
      for (int s = 0; s < 64; s++) begin
        int p0 = (2 * s) & 63;
        int p1 = p0 | 1;
        int b = s >> 5;
        int r0 = (b << 6) | p0;
        int r1 = (b << 6) | p1;
        int x0 = metric[p0] + distance(soft0[t], parity7(r0 & 'o171)) + distance(soft1[t], parity7(r0 & 'o133));
        int x1 = metric[p1] + distance(soft0[t], parity7(r1 & 'o171)) + distance(soft1[t], parity7(r1 & 'o133));
        decision[t][s] = x1 < x0;
        next[s] = (x1 < x0) ? x1 : x0;
        if (next[s] < low) begin
          low = next[s];
        end
      end
      for (int s = 0; s < 64; s++) begin
        metric[s] = next[s] - low;
      end
      if (t % 5 == 4) begin
        int winner = 0;
        for (int s = 1; s < 64; s++) begin
          if (metric[s] < metric[winner]) begin
            winner = s;
          end
        end
        best[t / 5] = 6'(winner);
      end
    end
    for (int n = 0; n < ITERS; n++) begin
      for (int s = 0; s < 64; s++) begin
        path[s] = 0;
      end
      for (int step = 0; step < 5; step++) begin
        for (int s = 0; s < 64; s++) begin
          int d = int'(decision[5 * n + step][s]);
          newer[s] = (d << step) | path[((2 * s) & 63) | d];
        end
        path = newer;
      end
      for (int s = 0; s < 64; s++) begin
        partial[n][s] = 6'(path[s]);
      end
    end
  endtask

  // REFERENCE BLOCKS
  bit expected [$];
  bit long_trace [STEPS];

  task automatic reference_blocks();
    for (int q = 1; 10 * q + 9 < ITERS; q++) begin
      int newest = 10 * q + 9;
      int state = int'(best[newest]);
      bit block [50];
      int low = 50;
      for (int n = newest; n > newest - 19; n--) begin
        state = ((state & 1) << 5) | int'(partial[n][state]);
      end
      for (int n = newest - 19; n > newest - 29; n--) begin
        for (int i = 0; i < 5; i++) begin
          block[5 * (n - (newest - 28)) + i] = 1'((state >> (i + 1)) & 1);
        end
        low = 5 * (n - (newest - 28));
        if (n == 0) begin
          break;
        end
        state = ((state & 1) << 5) | int'(partial[n][state]);
      end
      for (int i = low; i < 50; i++) begin
        expected.push_back(block[i]);
      end
    end
  endtask

  task automatic reference_long();
    int state = int'(best[ITERS - 1]);
    for (int n = ITERS - 1; n >= 0; n--) begin
      for (int i = 0; i < 5; i++) begin
        long_trace[5 * n + i] = 1'((state >> (i + 1)) & 1);
      end
      state = ((state & 1) << 5) | int'(partial[n][state]);
    end
  endtask

  // SCHEDULE
  int row_iter [CYCLES];
  int row_index [CYCLES];
  int best_iter [CYCLES];
  int block_best_cycle [ITERS];

  task automatic schedule();
    int start = 20;
    for (int c = 0; c < CYCLES; c++) begin
      row_iter[c] = -1;
      best_iter[c] = -1;
    end
    for (int n = 0; n < ITERS; n++) begin
      if ((random32() % 100) < gap_percent) begin
        start += random32() % 40;
      end
      for (int r = 0; r < 8; r++) begin
        row_iter[start + row_offset + r * row_spacing] = n;
        row_index[start + row_offset + r * row_spacing] = r;
      end
      best_iter[start + best_offset] = n;
      block_best_cycle[n] = start + best_offset;
      start += iter_cycles;
    end
  endtask

  // DRIVE AND COMPARE
  int cycle = 0;
  int received = 0;
  int errors = 0;
  int off_long = 0;
  int off_info = 0;
  int first_bit_cycle [ITERS];
  int last_bit_cycle [ITERS];

  function automatic int block_of(input int bit_index);
    return (bit_index < 5) ? 1 : (bit_index + 95) / 50;
  endfunction

  always @(posedge clk) begin
    if (!rst && ml_valid) begin
      if (received >= expected.size()) begin
        $display("BENCH FAIL extra ML bit %0d", received);
        errors++;
      end else begin
        if (ml_bit !== expected[received]) begin
          if (errors < 10) begin
            $display("mismatch at bit %0d: got %0b expected %0b", received, ml_bit, expected[received]);
          end
          errors++;
        end
        if (expected[received] != long_trace[received]) begin
          off_long++;
        end
        if (expected[received] != info[received]) begin
          off_info++;
        end
        if (first_bit_cycle[block_of(received)] < 0) begin
          first_bit_cycle[block_of(received)] = cycle;
        end
        last_bit_cycle[block_of(received)] = cycle;
      end
      received++;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("iter_cycles=%d", iter_cycles));
    void'($value$plusargs("row_offset=%d", row_offset));
    void'($value$plusargs("row_spacing=%d", row_spacing));
    void'($value$plusargs("best_offset=%d", best_offset));
    void'($value$plusargs("gap_percent=%d", gap_percent));
    void'($value$plusargs("noise_percent=%d", noise_percent));
    random_state = 32'h9e3779b9 ^ seed;
    for (int n = 0; n < ITERS; n++) begin
      first_bit_cycle[n] = -1;
    end

    build_trellis();
    reference_blocks();
    reference_long();
    schedule();

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      surv_we = row_iter[cycle] >= 0;
      best_valid = best_iter[cycle] >= 0;
      if (surv_we) begin
        for (int i = 0; i < 8; i++) begin
          surv_row = 3'(row_index[cycle]);
          surv_data[5 * i +: 5] = partial[row_iter[cycle]][sova_acs_pkg::surv_state(int'(surv_row), i)][4:0];
        end
      end else begin
        surv_row = 3'(random32());
        surv_data = {random32(), 8'(random32())};
      end
      best_state = best_valid ? best[best_iter[cycle]] : 6'(random32());
    end

    $display("ML bits %0d of %0d, mismatches %0d", received, expected.size(), errors);
    $display("reference against a full-length trace: %0d differ, against the sent bits: %0d differ", off_long, off_info);
    for (int q = 1; 10 * q + 9 < ITERS; q++) begin
      if (q <= 3 || 10 * q + 19 >= ITERS) begin
        $display("block %0d: first bit %0d cycles and last bit %0d cycles after the best state of iteration %0d",
                 q, first_bit_cycle[q] - block_best_cycle[10 * q + 9], last_bit_cycle[q] - block_best_cycle[10 * q + 9],
                 10 * q + 9);
      end
    end
    if (received != expected.size() || errors != 0 || off_long != 0 || expected.size() < 1000) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(2.0 * CYCLES + 1000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
