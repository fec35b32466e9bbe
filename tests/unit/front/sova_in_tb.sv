// Unit testbench of the symbol input: opening, overrun, array A frames and the pattern check.
`timescale 1ns / 1ps
module sova_in_tb #(
  parameter int NPAIR = sova_pkg::NPAIR
);

  localparam int ITER = sova_pkg::iter_cycles(NPAIR);
  localparam int BUFFER = sova_pkg::IN_BUFFER_PAIRS;
  localparam int BURST = sova_pkg::SOURCE_BURST;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        sym_valid = 1'b0;
  logic [3:0]  sym_soft0 = '0;
  logic [3:0]  sym_soft1 = '0;
  logic        sym_erase0 = 1'b0;
  logic        sym_erase1 = 1'b0;
  logic        sym_frame = 1'b0;
  logic        cfg_new = 1'b0;
  logic        cfg_check = 1'b1;
  logic [2:0]  cfg_period = 3'd1;
  logic [6:0]  cfg_x = 7'h7f;
  logic [6:0]  cfg_y = 7'h7f;
  logic        pair_acc;
  logic [10:0] pair_data;
  logic        ovr;
  logic        mis;
  logic        synced;
  logic        cfg_applied;
  logic        a_run;
  logic        a_start;
  logic [54:0] a_pairs;

  always #0.625 clk = ~clk;

  sova_in #(.NPAIR(NPAIR)) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .sym_valid   (sym_valid),
    .sym_soft0   (sym_soft0),
    .sym_soft1   (sym_soft1),
    .sym_erase0  (sym_erase0),
    .sym_erase1  (sym_erase1),
    .sym_frame   (sym_frame),
    .cfg_new     (cfg_new),
    .cfg_check   (cfg_check),
    .cfg_period  (cfg_period),
    .cfg_x       (cfg_x),
    .cfg_y       (cfg_y),
    .pair_acc    (pair_acc),
    .pair_data   (pair_data),
    .ovr         (ovr),
    .mis         (mis),
    .synced      (synced),
    .cfg_applied (cfg_applied),
    .a_run       (a_run),
    .a_start     (a_start),
    .a_pairs     (a_pairs)
  );

  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // MODEL
  // Written from the rules of the interface specification, cycle by cycle.
  logic [10:0] waiting [$];
  int          since_start;
  int          model_waiting;
  bit          model_check;
  int          model_period;
  logic [6:0]  model_x;
  logic [6:0]  model_y;
  bit          model_pending;
  bit          model_synced;
  bit          model_applied;
  int          model_position;
  bit          model_mis;

  task automatic model_reset();
    waiting.delete();
    since_start = ITER;
    model_waiting = 0;
    model_check = 1'b1;
    model_period = 1;
    model_x = 7'h7f;
    model_y = 7'h7f;
    model_pending = 1'b0;
    model_synced = 1'b0;
    model_applied = 1'b0;
    model_position = 0;
    model_mis = 1'b0;
    source_level = 0;
    contract_kept = 1'b1;
  endtask

  // STIMULUS
  int          mode = 0;                         // 0 quiet, 1 within the contract, 2 every cycle, 3 over it, 4 surges
  int          send_percent = 60;
  int          source_level = 0;                 // ITER x pairs - 5 x cycles, largest over the windows that end here
  bit          contract_kept = 1'b1;             // every pair since the reset kept to the contract
  int          waiting_peak = 0;                 // most pairs waiting while it did
  int          tag = 0;
  int          pattern_errors_percent = 0;
  int          frame_spacing = 21;
  int          stream_index = 0;

  // RESULTS
  int cycle = 0;
  int errors = 0;
  int accepted = 0;
  int dropped = 0;
  int starts = 0;
  int mismatches = 0;
  int applied_configs = 0;
  bit presented = 1'b0;                          // sym_valid as sampled at the last edge
  bit reset_sampled = 1'b1;                      // rst as sampled at the last edge
  logic [10:0] presented_pair;
  bit cfg_new_sampled = 1'b0;
  int first_accepted_tag = -1;

  task automatic fail(input string what);
    if (errors < 12) begin
      $display("cycle %0d: %s", cycle, what);
    end
    errors++;
  endtask

  task automatic check_cycle();
    bit valid;
    bit start;
    bit acc;
    bit expect_mis;
    valid = presented & ~reset_sampled;
    if (cfg_new_sampled) begin
      model_pending = 1'b1;
    end
    start = (model_waiting >= 5) && (since_start == ITER);
    acc = valid && (model_waiting < BUFFER);

    if (pair_acc !== acc) fail($sformatf("pair_acc %0b, expected %0b", pair_acc, acc));
    if (ovr !== (valid & ~acc)) fail($sformatf("ovr %0b, expected %0b", ovr, valid & ~acc));
    if (a_start !== start) fail($sformatf("a_start %0b, expected %0b", a_start, start));
    if (a_run !== (start || since_start < ITER)) fail($sformatf("a_run %0b", a_run));
    if (mis !== model_mis) fail($sformatf("mis %0b, expected %0b", mis, model_mis));
    if (synced !== model_synced) fail("synced");
    if (cfg_applied !== model_applied) fail("cfg_applied");
    if (acc && pair_data !== presented_pair) fail("pair_data");

    // The interface specification bounds the wait of a source that keeps to the contract.
    if (contract_kept) begin
      waiting_peak = (model_waiting > waiting_peak) ? model_waiting : waiting_peak;
      if (model_waiting > 4 + BURST) fail($sformatf("%0d pairs wait under the source contract", model_waiting));
    end

    if (start) begin
      for (int i = 0; i < 5; i++) begin
        if (a_pairs[11 * i +: 11] !== waiting[i]) fail($sformatf("a_pairs slot %0d", i));
      end
      for (int i = 0; i < 5; i++) begin
        void'(waiting.pop_front());
      end
      starts++;
    end

    // pattern check of this pair
    expect_mis = 1'b0;
    if (acc) begin
      bit apply;
      int position;
      apply = presented_pair[10] && model_pending;
      if (apply) begin
        model_check = cfg_check;
        model_period = int'(cfg_period);
        model_x = cfg_x;
        model_y = cfg_y;
        model_pending = 1'b0;
        model_applied = 1'b1;
        applied_configs++;
      end
      if (presented_pair[10]) begin
        model_synced = 1'b1;
        model_position = 0;
      end
      position = model_position;
      expect_mis = model_check && model_synced
                && ((presented_pair[8] != !model_x[position]) || (presented_pair[9] != !model_y[position]));
      model_position = (position + 1) % model_period;
      waiting.push_back(presented_pair);
      if (first_accepted_tag < 0) begin
        first_accepted_tag = int'(presented_pair[7:0]);
      end
      accepted++;
    end
    if (valid && !acc) begin
      dropped++;
    end
    if (expect_mis) begin
      mismatches++;
    end
    model_mis = expect_mis;

    model_waiting = model_waiting + (acc ? 1 : 0) - (start ? 5 : 0);
    if (model_waiting > BUFFER) fail($sformatf("more than %0d pairs wait for array A", BUFFER));
    since_start = start ? 1 : (since_start < ITER ? since_start + 1 : ITER);
  endtask

  // Mode 1 keeps to the source contract of at most 5n/ITER + BURST pairs in any n cycles. Mode 3
  // sends at twice the rate, and mode 4 sends BUFFER + BURST pairs back to back every three
  // iterations, below the average rate.
  function automatic bit send_now();
    int level;
    level = (source_level > 0 ? source_level : 0) + ITER - 5;
    case (mode)
      1: return (level <= BURST * ITER) && (random32() % 100 < send_percent);
      2: return 1'b1;
      3: return random32() % ITER < 10;
      4: return cycle % (3 * ITER) < BUFFER + BURST;
      default: return 1'b0;
    endcase
  endfunction

  task automatic drive_next();
    bit send;
    bit frame;
    int position;
    send = send_now();
    source_level = (source_level > 0 ? source_level : 0) + (send ? ITER : 0) - 5;
    if (send && source_level > BURST * ITER) begin
      if (mode == 1) fail("the source broke the contract");
      contract_kept = 1'b0;
    end
    sym_valid = send;
    frame = (stream_index % frame_spacing) == 0;
    position = frame ? 0 : stream_index % 7;
    sym_frame = frame;
    sym_erase0 = !cfg_x[position % cfg_period];
    sym_erase1 = !cfg_y[position % cfg_period];
    if (random32() % 100 < pattern_errors_percent) begin
      sym_erase0 = ~sym_erase0;
    end
    if (random32() % 100 < pattern_errors_percent) begin
      sym_erase1 = ~sym_erase1;
    end
    {sym_soft1, sym_soft0} = 8'(tag);
    if (send) begin
      stream_index++;
    end
    tag++;
  endtask

  task automatic new_config(input bit check, input int period, input logic [6:0] x, input logic [6:0] y);
    cfg_check = check;
    cfg_period = 3'(period);
    cfg_x = x;
    cfg_y = y;
    cfg_new = 1'b1;
  endtask

  always @(negedge clk) begin
    if (reset_sampled) begin
      model_reset();
    end
    check_cycle();
    cfg_new = 1'b0;
    drive_next();
  end

  always @(posedge clk) begin
    presented <= sym_valid;
    presented_pair <= {sym_frame, sym_erase1, sym_erase0, sym_soft1, sym_soft0};
    reset_sampled <= rst;
    cfg_new_sampled <= cfg_new;
    cycle <= cycle + 1;
  end

  // The sequence acts just after the bench's own negedge work, so the order within a time step is fixed.
  task automatic run(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      #0.1;
    end
  endtask

  // SEQUENCE
  int phase_dropped;
  int phase_accepted;
  int phase_mismatches;

  // The buffer drains in the quiet cycles, and the contract counts again from their end.
  task automatic quiet_run(input int new_mode, input int cycles);
    mode = 0;
    run(3 * ITER);
    source_level = 0;
    mode = new_mode;
    phase_dropped = dropped;
    phase_accepted = accepted;
    run(cycles);
  endtask

  initial begin
    int reference_tag;
    model_reset();

    // opening: a pair on every edge around the release, the first one taken is the one at the first edge with rst low
    mode = 2;
    run(6);
    reference_tag = tag - 1;
    rst = 1'b0;
    run(1);
    if (first_accepted_tag != reference_tag % 256) fail($sformatf("first pair %0d, expected %0d", first_accepted_tag, reference_tag % 256));

    // within the contract from the reset on, as fast as it allows and then at random: nothing dropped
    mode = 1;
    phase_dropped = dropped;
    phase_accepted = accepted;
    send_percent = 100;
    run(2000);
    send_percent = 60;
    run(2000);
    send_percent = 30;
    run(1000);
    send_percent = 60;
    $display("within the contract: %0d accepted, %0d dropped, at most %0d waiting", accepted - phase_accepted,
             dropped - phase_dropped, waiting_peak);
    if (dropped != phase_dropped) fail("pair dropped within the contract");
    if (!contract_kept) fail("the contract phase did not keep to the contract");

    // flood, twice the rate and surges below the average rate: pairs dropped on a full buffer
    quiet_run(2, 300);
    $display("flood: %0d accepted, %0d dropped, %0d frames", accepted - phase_accepted, dropped - phase_dropped, starts);
    if (dropped == phase_dropped) fail("no pair dropped in a flood");
    quiet_run(3, 4000);
    $display("twice the rate: %0d accepted, %0d dropped", accepted - phase_accepted, dropped - phase_dropped);
    if (dropped == phase_dropped) fail("no pair dropped at twice the rate");
    quiet_run(4, 3000);
    $display("surges: %0d accepted, %0d dropped", accepted - phase_accepted, dropped - phase_dropped);
    if (dropped == phase_dropped) fail("no pair dropped in surges");

    // pattern check with configurations that take effect at frame marks
    pattern_errors_percent = 3;
    quiet_run(1, 1);
    new_config(1'b1, 3, 7'b0000101, 7'b0000011);
    run(700);
    new_config(1'b1, 7, 7'b1010001, 7'b0101111);
    run(3);
    new_config(1'b1, 7, 7'b1010001, 7'b0101111);
    run(700);
    new_config(1'b0, 5, 7'b0010101, 7'b0001011);
    run(700);
    new_config(1'b1, 1, 7'b0000001, 7'b0000001);
    run(700);
    $display("pattern: %0d mismatches, %0d configurations applied", mismatches, applied_configs);
    if (mismatches < 20 || applied_configs < 4) fail("pattern check not exercised");

    // reset in mid-traffic, then a pair on the first edge after it
    mode = 2;
    run(5);
    rst = 1'b1;
    run(3);
    stream_index = 0;
    pattern_errors_percent = 100;
    phase_mismatches = mismatches;
    first_accepted_tag = -1;
    run(1);
    reference_tag = tag - 1;
    pattern_errors_percent = 0;
    rst = 1'b0;
    run(2);
    if (first_accepted_tag != reference_tag % 256) fail("first pair after a reset in mid-traffic");
    if (cfg_applied) fail("cfg_applied survived the reset");
    if (mismatches != phase_mismatches + 1) fail("first frame mark after the reset not checked");
    mode = 1;
    run(1000);

    $display("%0d pairs accepted, %0d dropped, %0d frames, %0d mismatches, %0d errors", accepted, dropped, starts, mismatches, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100000.0;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
