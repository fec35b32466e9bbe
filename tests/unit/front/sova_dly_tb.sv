// Unit testbench of the delay line and the frames of array B.
`timescale 1ns / 1ps
module sova_dly_tb #(
  parameter int NPAIR = sova_pkg::NPAIR
);

  localparam int ITER = sova_pkg::iter_cycles(NPAIR);
  localparam int BUFFER = sova_pkg::IN_BUFFER_PAIRS;
  localparam int BURST = sova_pkg::SOURCE_BURST;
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
  int mode = 1;                                  // 1 within the source contract, 2 what the input buffer takes from a flood, 3 evenly at the rate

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
  int          source_level = 0;                 // ITER x pairs - 5 x cycles, largest over the windows that end here
  int          buffer_waiting = 0;               // input buffer by the recurrence of the interface specification
  int          buffer_age = ITER;
  bit          buffer_start = 1'b0;
  bit          buffer_took = 1'b0;
  int          newest;
  int          waited;

  task automatic fail(input string what);
    if (errors < 12) begin
      $display("cycle %0d: %s", cycle, what);
    end
    errors++;
  endtask

  // Mode 2 floods the input buffer in random stretches, so that the accepted pairs come as fast
  // as array A can take them, with ten in a row after a wait.
  function automatic bit send_now();
    bit send;
    if (accepted >= PAIRS) begin
      return 1'b0;
    end
    case (mode)
      2: begin
        buffer_waiting += (buffer_took ? 1 : 0) - (buffer_start ? 5 : 0);
        buffer_age = buffer_start ? 1 : (buffer_age < ITER ? buffer_age + 1 : ITER);
        buffer_start = buffer_waiting >= 5 && buffer_age == ITER;
        send = ((cycle / (4 * ITER)) % 3 != 2) && (random32() % 100 < 70);
        buffer_took = send && buffer_waiting < BUFFER;
        return buffer_took;
      end
      3: return (5 * cycle) % ITER < 5;
      default: begin
        send = (source_level > 0 ? source_level : 0) + ITER - 5 <= BURST * ITER && random32() % 100 < 60;
        source_level = (source_level > 0 ? source_level : 0) + (send ? ITER : 0) - 5;
        return send;
      end
    endcase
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
    pair_acc = 1'b0;
    pair_data = 11'(random32());
    if (!rst && send_now()) begin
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
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;
    wait (accepted == PAIRS);
    repeat (400) @(posedge clk);
    $display("%0d pairs, %0d iterations of array B, b_start %0d to %0d cycles after its newest pair",
             accepted, iterations, wait_min, wait_max);
    if (mode == 3 && (wait_min != 1 || wait_max != 1)) fail("array B does not start in the cycle after its pair");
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
