// Unit testbench of the delay line and the frames of array B.
`timescale 1ns / 1ps
module sova_dly_tb;

  localparam int NPAIR = 4;
  localparam int ITER = 32 / NPAIR + 4;
  localparam int DELAY = sova_pkg::DELAY_STEPS;
  localparam int PAIRS = 6000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        pair_acc = 1'b0;
  logic [10:0] pair_data = '0;
  logic        b_run;
  logic        b_start;
  logic [54:0] b_pairs;

  always #0.625 clk = ~clk;

  sova_dly #(.NPAIR(NPAIR)) dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .pair_acc  (pair_acc),
    .pair_data (pair_data),
    .b_run     (b_run),
    .b_start   (b_start),
    .b_pairs   (b_pairs)
  );

  int unsigned random_state = 32'h51ed2701;
  int seed = 1;
  int mode = 1;                                  // 1 at the rate, 2 bursts of ten after a full buffer's wait

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // STIMULUS AND RECORD
  logic [10:0] sent [PAIRS];
  int          accept_cycle [PAIRS];
  int          accepted = 0;
  int          iterations = 0;
  int          last_start = -1000;
  int          run_left = 0;
  int          cycle = 0;
  int          errors = 0;
  int          wait_min = 1 << 30;
  int          wait_max = 0;
  int          history [12];
  int          burst = 0;
  int          newest;
  int          waited;

  task automatic fail(input string what);
    if (errors < 12) begin
      $display("cycle %0d: %s", cycle, what);
    end
    errors++;
  endtask

  function automatic bit send_now();
    int recent = 0;
    for (int i = 1; i < 12; i++) begin
      recent += history[i];
    end
    if (accepted >= PAIRS) begin
      return 1'b0;
    end
    if (mode == 2) begin
      if (burst > 0) begin
        burst--;
        return 1'b1;
      end
      if (random32() % 30 == 0) begin
        burst = 9;
        return 1'b1;
      end
      return 1'b0;
    end
    return (recent < 5) && (random32() % 100 < 60);
  endfunction

  always @(negedge clk) begin
    if (!rst) begin
      // frames of array B
      if (b_run !== (b_start || run_left > 0)) fail("b_run");
      if (b_start) begin
        newest = 5 * iterations + 4 + DELAY;
        if (cycle - last_start < ITER) fail("b_start too early");
        if (newest >= accepted) fail($sformatf("iteration %0d starts before pair %0d", iterations, newest));
        else begin
          waited = cycle - accept_cycle[newest];
          wait_min = (waited < wait_min) ? waited : wait_min;
          wait_max = (waited > wait_max) ? waited : wait_max;
        end
        for (int i = 0; i < 5; i++) begin
          if (b_pairs[11 * i +: 11] !== sent[5 * iterations + i]) fail($sformatf("pair %0d", 5 * iterations + i));
        end
        iterations++;
        last_start = cycle;
        run_left = ITER - 1;
      end else if (run_left > 0) begin
        run_left--;
      end
    end

    // next pair
    for (int i = 11; i > 0; i--) begin
      history[i] = history[i - 1];
    end
    history[0] = 0;
    pair_acc = 1'b0;
    pair_data = 11'(random32());
    if (!rst && send_now()) begin
      history[0] = 1;
      pair_acc = 1'b1;
      sent[accepted] = pair_data;
      accept_cycle[accepted] = cycle;
      accepted++;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mode=%d", mode));
    random_state ^= seed;
    for (int i = 0; i < 12; i++) begin
      history[i] = 0;
    end
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;
    wait (accepted == PAIRS);
    repeat (400) @(posedge clk);
    $display("%0d pairs, %0d iterations of array B, b_start %0d to %0d cycles after its newest pair",
             accepted, iterations, wait_min, wait_max);
    if (mode == 1 && (wait_min != 1 || wait_max != 1)) fail("array B does not start in the cycle after its pair");
    if (iterations != (PAIRS - DELAY) / 5) fail($sformatf("%0d iterations, expected %0d", iterations, (PAIRS - DELAY) / 5));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000.0;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
