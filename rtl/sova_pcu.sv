// Path-compare unit: competitor banks, ML metric differences and backward sweeps of 16-step segments.
module sova_pcu #(
  parameter int NPAIR = sova_pkg::NPAIR
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [4:0]            b_st_valid,
  input  logic [5*NPAIR*5-1:0]  b_st_bfly,
  input  logic [5*NPAIR*2-1:0]  b_st_dec,
  input  logic [5*NPAIR*12-1:0] b_st_delta,
  input  logic                  b_start,
  input  logic [54:0]           b_pairs,
  input  logic                  ml_valid,
  input  logic                  ml_bit,
  output logic                  gclk,           // clock of the PCU and the RMU buffers
  output logic                  flags_valid,    // one pulse per iteration of array B
  output logic [24:0]           flags,          // step i: {frame, erase1, erase0, hard1, hard0}
  output logic                  res_valid,
  output logic [2:0]            res_pair,       // positions 2*res_pair+1 and 2*res_pair of the segment
  output logic [1:0]            res_bit,        // ML bits of those positions, upper first
  output logic [11:0]           res_rel         // their reliabilities, upper in 11:6
);

  localparam int STEPS = sova_pkg::STEPS_PER_ITER;
  localparam int ML_DEPTH = 128;
  localparam int QUEUE_DEPTH = 6;
  localparam int SWEEP_LAST = 23;                // issue cycles 0 to 23 of a sweep
  localparam int OUTPUT_FIRST = 16;              // first step whose rows are in the segment

  // ML BITS
  // The FIFO starts with six zeros, u(-6) to u(-1), so that the state of step 0 is 0.
  logic [ML_DEPTH-1:0] ml_fifo;
  logic [ML_DEPTH-1:0] ml_shifted;
  logic [7:0]          ml_count;
  logic [7:0]          ml_write;

  assign ml_shifted = b_start ? ml_fifo >> STEPS : ml_fifo;
  assign ml_write = b_start ? ml_count - 8'(STEPS) : ml_count;

  always_ff @(posedge gclk) begin
    if (rst) begin
      ml_fifo <= '0;
      ml_count <= 8'd6;
    end else begin
      for (int i = 0; i < ML_DEPTH; i++) begin
        ml_fifo[i] <= (ml_valid && ml_write == 8'(i)) ? ml_bit : ml_shifted[i];
      end
      ml_count <= ml_write + 8'(ml_valid);
    end
  end

  // ITERATION WINDOWS
  // Window bit i is u(5n-6+i) of iteration n, which covers m(t) and m(t+1) of its five steps.
  // Stages 3 and 4 finish their step in the next frame, so two windows are live.
  logic [10:0] window [2];
  logic        window_write;
  logic [4:0]  window_read;

  always_ff @(posedge gclk) begin
    if (rst) begin
      window_write <= 1'b0;
    end else if (b_start) begin
      window_write <= ~window_write;
    end
  end

  always_ff @(posedge gclk) begin
    if (b_start) begin
      window[window_write] <= ml_fifo[10:0];
    end
  end

  // STAGES
  logic [4:0]       finish;
  logic [63:0]      stage_row [5];
  logic [5:0]       stage_diff [5];
  logic [10:0]      stage_window [5];

  for (genvar s = 0; s < 5; s++) begin : stages
    assign stage_window[s] = window[window_read[s]];

    sova_pcu_stage #(.NPAIR(NPAIR)) u_stage (
      .clk      (gclk),
      .rst      (rst),
      .valid    (b_st_valid[s]),
      .bfly     (b_st_bfly[s * NPAIR * 5 +: NPAIR * 5]),
      .dec      (b_st_dec[s * NPAIR * 2 +: NPAIR * 2]),
      .delta    (b_st_delta[s * NPAIR * 12 +: NPAIR * 12]),
      .ml_state (stage_window[s][s + 1 +: 6]),
      .finish   (finish[s]),
      .row      (stage_row[s]),
      .diff     (stage_diff[s])
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        window_read[s] <= 1'b0;
      end else if (finish[s]) begin
        window_read[s] <= ~window_read[s];
      end
    end
  end

  // COMPLETED ROWS
  // Rows finish in step order, one at a time, and go to the ring and the banks in their last
  // beat. Row r holds the decisions of step r+6, and steps 0 to 5 go to rows -6 to -1
  // (addresses 125 to 127), which no sweep reads.
  logic        finished_valid;
  logic [63:0] finished_data;
  logic [5:0]  finished_diff;
  logic        finished_bit;                     // u(r+6), kept beside row r
  logic [7:0]  finished_row;

  always_comb begin
    finished_data = '0;
    finished_diff = '0;
    finished_bit = 1'b0;
    for (int s = 0; s < 5; s++) begin
      if (finish[s]) begin
        finished_data = finished_data | stage_row[s];
        finished_diff = finished_diff | stage_diff[s];
        finished_bit = finished_bit | stage_window[s][s + 6];
      end
    end
  end

  assign finished_valid = |finish;

  always_ff @(posedge gclk) begin
    if (rst) begin
      finished_row <= 8'hFA;
    end else if (finished_valid) begin
      finished_row <= finished_row + 8'd1;
    end
  end

  // ROW RING
  // D(r) and u(r+6) of the last 64 rows, split by row parity like the banks.
  logic [5:0]  ring_diff [2][32];
  logic [31:0] ring_bit [2];

  always_ff @(posedge gclk) begin
    if (finished_valid) begin
      ring_diff[finished_row[0]][finished_row[5:1]] <= finished_diff;
      ring_bit[finished_row[0]][finished_row[5:1]] <= finished_bit;
    end
  end

  // SWEEP SCHEDULE
  // Segment [a, a+16) starts once rows up to a+45 are in the banks and the frame in which
  // array B finishes step a+52 has begun. D(a+46) of that step is first needed for row a+15,
  // 16 cycles into the sweep, and is read late from the ring. The last SPILL stages end their
  // step in the next frame. Where array B could finish a step too late for that read
  // (NPAIR = 2), the sweep waits for D(a+46) itself.
  function automatic int spill_stages(input int npair);
    int count;
    count = 0;
    for (int stage = 0; stage < 5; stage++) begin
      if (sova_acs_pkg::last_phase(npair, stage) < sova_acs_pkg::first_phase(npair, stage)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit late_in_time(input int npair);
    for (int stage = 0; stage < 5; stage++) begin
      if (sova_acs_pkg::last_phase(npair, stage) > 14) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  localparam int SPILL = spill_stages(NPAIR);
  localparam bit LATE = late_in_time(NPAIR);

  for (genvar stage = 0; stage < 5; stage++) begin : spill_check
    localparam bit SPILLS = sova_acs_pkg::last_phase(NPAIR, stage) < sova_acs_pkg::first_phase(NPAIR, stage);

    if (SPILLS != (stage >= 5 - SPILL)) begin : order
      $error("sova_pcu: array B stages that end in the next frame are not the last ones");
    end
  end

  logic              sweep_active;
  logic [4:0]        sweep_step;
  logic signed [7:0] rows_ahead [2];             // rows written to a bank, less those needed
  logic signed [7:0] ring_ahead;                 // rows in the ring, less those needed
  logic signed [7:0] steps_ahead;                // steps started by array B, less those needed
  logic              sweep_ready;
  logic              early_begin;                // the sweep starts as row a+45 is written
  logic              sweep_begin;
  logic              issue;
  logic [4:0]        issue_step;
  logic [1:0]        sweep_read;
  logic [6:0]        read_addr;                  // bank address of the rows read in this cycle
  logic [4:0]        half [4];                   // (R-1)/2-i modulo 32 for the rows R, R-1 of the step
  logic [1:0]        bank_write;
  logic [1:0]        queue_empty;

  logic              frame_ready;

  assign frame_ready = LATE ? steps_ahead >= 0 : ring_ahead >= 0;
  assign sweep_ready = rows_ahead[0] >= 0 && rows_ahead[1] >= 0 && frame_ready;

  // When row a+45 is the last thing missing, the sweep starts in the cycle that writes it.
  // Bank 1 takes the write, and the row goes straight into the upper row register.
  assign early_begin = !sweep_active && rows_ahead[0] >= 0 && rows_ahead[1] == -8'sd1 && frame_ready
                     && finished_valid && finished_row[0] && queue_empty[1];
  assign sweep_begin = !sweep_active && (sweep_ready || early_begin);
  assign issue = sweep_active || sweep_begin;
  assign issue_step = sweep_active ? sweep_step : 5'd0;
  assign sweep_read[0] = issue && issue_step != 5'(SWEEP_LAST);
  assign sweep_read[1] = sweep_read[0] && !early_begin;

  // Ring and bank indices are counted in registers, so that no adder sits in front of the wide
  // read muxes. The half index falls by one in every issue cycle, across sweeps too, because
  // a sweep has 24 of them and moves a/2 on by 8 (modulo 32).
  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        half[i] <= 5'(23 - i);
      end
      read_addr <= 7'd22;
    end else if (issue) begin
      for (int i = 0; i < 4; i++) begin
        half[i] <= half[i] - 5'd1;
      end
      if (issue_step == 5'(SWEEP_LAST - 1)) begin
        read_addr <= read_addr + 7'd30;
      end else if (issue_step != 5'(SWEEP_LAST)) begin
        read_addr <= read_addr - 7'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_step <= '0;
    end else if (sweep_active) begin
      if (sweep_step == 5'(SWEEP_LAST)) begin
        sweep_active <= 1'b0;
      end
      sweep_step <= sweep_step + 5'd1;
    end else if (sweep_begin) begin
      sweep_active <= 1'b1;
      sweep_step <= 5'd1;
    end
  end

  // Rows -6 to a+44 (even) and -5 to a+45 (odd) are a/2+26 rows each, rows -6 to a+46 are a+53,
  // and step a+52 ends in the frame that starts step a+53+SPILL.
  always_ff @(posedge gclk) begin
    if (rst) begin
      rows_ahead[0] <= -8'sd26;
      rows_ahead[1] <= -8'sd26;
      ring_ahead <= -8'sd53;
      steps_ahead <= -8'(53 + SPILL);
    end else begin
      for (int b = 0; b < 2; b++) begin
        rows_ahead[b] <= rows_ahead[b] + 8'(bank_write[b]) - (sweep_begin ? 8'sd8 : 8'sd0);
      end
      ring_ahead <= ring_ahead + 8'(finished_valid) - (sweep_begin ? 8'sd16 : 8'sd0);
      steps_ahead <= steps_ahead + (b_start ? 8'(STEPS) : 8'sd0) - (sweep_begin ? 8'sd16 : 8'sd0);
    end
  end

  // COMPETITOR BANKS
  // Sweep reads go first. A row that meets a read or an older queued row waits in the queue.
  logic [6:0]  queue_addr [2];
  logic [63:0] queue_data [2];
  logic [1:0]  queue_push;
  logic [1:0]  queue_pop;
  logic [1:0]  bank_ce;
  logic [6:0]  bank_addr [2];
  logic [63:0] bank_wdata [2];
  logic [63:0] bank_rdata [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      queue_pop[b] = !sweep_read[b] && !queue_empty[b];
      bank_write[b] = !sweep_read[b] && (!queue_empty[b] || (finished_valid && finished_row[0] == 1'(b)));
      queue_push[b] = finished_valid && finished_row[0] == 1'(b) && (sweep_read[b] || !queue_empty[b]);
      bank_ce[b] = sweep_read[b] || bank_write[b];
      bank_addr[b] = sweep_read[b] ? read_addr : queue_empty[b] ? finished_row[7:1] : queue_addr[b];
      bank_wdata[b] = queue_empty[b] ? finished_data : queue_data[b];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : banks
    sova_pcu_queue #(.DEPTH(QUEUE_DEPTH)) u_queue (
      .clk       (gclk),
      .rst       (rst),
      .push      (queue_push[b]),
      .push_addr (finished_row[7:1]),
      .push_data (finished_data),
      .pop       (queue_pop[b]),
      .empty     (queue_empty[b]),
      .head_addr (queue_addr[b]),
      .head_data (queue_data[b])
    );
  end

  sova_sram_128x64 u_cmp0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_write[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_wdata[0]),
    .rdata   (bank_rdata[0])
  );

  sova_sram_128x64 u_cmp1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_write[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_wdata[1]),
    .rdata   (bank_rdata[1])
  );

  // ROW REGISTERS
  logic [1:0]  read_q;
  logic [63:0] upper_row;                        // odd row R
  logic [63:0] lower_row;                        // even row R-1

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_q <= '0;
    end else begin
      read_q <= sweep_read;
    end
  end

  always_ff @(posedge gclk) begin
    if (early_begin) begin
      upper_row <= finished_data;
    end else if (read_q[1]) begin
      upper_row <= bank_rdata[1];
    end
    if (read_q[0]) begin
      lower_row <= bank_rdata[0];
    end
  end

  // TRACE STARTS
  // For rows R (odd) and R-1 of the next step: D(R), D(R-1) and u(R-1) to u(R+5), where
  // ring entry r holds u(r+6). In step 16 the leaving trace is that of row a+46, whose D
  // is read again here.
  logic       step_valid;
  logic [4:0] step_index;
  logic [3:0] step_slot;                         // slot pair of the traces that start
  logic [5:0] start_upper;
  logic [5:0] start_lower;
  logic [5:0] diff_upper;
  logic [5:0] diff_lower;
  logic [5:0] diff_late;
  logic       bit_upper;
  logic       bit_lower;
  logic [6:0] window_bits;                       // u(R-1) to u(R+5)

  always_comb begin
    window_bits[0] = ring_bit[0][half[3]];
    window_bits[1] = ring_bit[1][half[3]];
    window_bits[2] = ring_bit[0][half[2]];
    window_bits[3] = ring_bit[1][half[2]];
    window_bits[4] = ring_bit[0][half[1]];
    window_bits[5] = early_begin ? finished_bit : ring_bit[1][half[1]];
    window_bits[6] = ring_bit[0][half[0]];
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= issue;
    end
  end

  // Loaded in every cycle, and used only in steps.
  always_ff @(posedge gclk) begin
    step_index <= issue_step;
    step_slot <= half[0][3:0];
    start_upper <= {window_bits[6:2], ~window_bits[1]};
    start_lower <= {window_bits[5:1], ~window_bits[0]};
    diff_upper <= ring_diff[1][half[0]];
    diff_lower <= ring_diff[0][half[0]];
    diff_late <= ring_diff[0][half[0] ^ 5'd16];
    bit_upper <= window_bits[1];
    bit_lower <= window_bits[0];
  end

  // TRACES
  // Slot 2k+1 holds traces that start on odd rows and slot 2k those on even rows. In a step
  // with slot pair k, trace R takes slot 2k+1 and trace R-1 takes slot 2k from trace R+31,
  // which is compared at row R first.
  logic [31:0]     begin_trace;
  logic [31:0]     upper_differs;
  logic [31:0]     lower_differs;
  logic [5:0]      value [32];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      begin_trace[i] = step_valid && 4'(i / 2) == step_slot;
    end
  end

  for (genvar i = 0; i < 32; i++) begin : traces
    sova_pcu_trace #(.ODD(1'(i % 2))) u_trace (
      .clk           (gclk),
      .step          (step_valid),
      .begin_trace   (begin_trace[i]),
      .upper         (upper_row),
      .lower         (lower_row),
      .start         ((i % 2 == 1) ? start_upper : start_lower),
      .start_diff    ((i % 2 == 1) ? diff_upper : diff_lower),
      .upper_bit     (bit_upper),
      .lower_bit     (bit_lower),
      .upper_differs (upper_differs[i]),
      .lower_differs (lower_differs[i]),
      .value         (value[i])
    );
  end

  // COMPARE RESULTS
  logic        compare_valid;
  logic [2:0]  compare_pair;
  logic [1:0]  compare_bits;
  logic [31:0] upper_mask;
  logic [31:0] lower_mask;
  logic        leaving_differs;                  // trace R+31 at row R
  logic [5:0]  leaving_value;
  logic        leaving_differs_next;
  logic [5:0]  leaving_value_next;

  always_comb begin
    leaving_differs_next = 1'b0;
    leaving_value_next = '0;
    for (int k = 0; k < 16; k++) begin
      if (4'(k) == step_slot) begin
        leaving_differs_next = upper_differs[2 * k];
        leaving_value_next = (LATE && step_index == 5'(OUTPUT_FIRST)) ? diff_late : value[2 * k];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= step_valid && step_index >= 5'(OUTPUT_FIRST);
    end
  end

  always_ff @(posedge gclk) begin
    if (step_valid) begin
      compare_pair <= 3'(SWEEP_LAST - int'(step_index));
      compare_bits <= {bit_upper, bit_lower};
      for (int i = 0; i < 32; i++) begin
        upper_mask[i] <= upper_differs[i] && !(i % 2 == 0 && begin_trace[i]);
      end
      lower_mask <= lower_differs;
      leaving_differs <= leaving_differs_next;
      leaving_value <= leaving_value_next;
    end
  end

  // MINIMUM, FIRST HALF
  function automatic logic [5:0] smaller(input logic [5:0] x, input logic [5:0] y);
    return (y < x) ? y : x;
  endfunction

  logic       partial_valid;
  logic [2:0] partial_pair;
  logic [1:0] partial_bits;
  logic [5:0] partial_upper [4];
  logic [5:0] partial_lower [4];
  logic [5:0] partial_leaving;
  logic [5:0] group_upper [4];
  logic [5:0] group_lower [4];

  // Balanced trees of eight, since a chain of 6-bit compares does not fit in a cycle.
  always_comb begin
    logic [5:0] upper_level [3][8];
    logic [5:0] lower_level [3][8];
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 8; i++) begin
        upper_level[0][i] = upper_mask[8 * g + i] ? value[8 * g + i] : 6'd63;
        lower_level[0][i] = lower_mask[8 * g + i] ? value[8 * g + i] : 6'd63;
      end
      for (int level = 1; level < 3; level++) begin
        for (int i = 0; i < 8 >> level; i++) begin
          upper_level[level][i] = smaller(upper_level[level - 1][2 * i], upper_level[level - 1][2 * i + 1]);
          lower_level[level][i] = smaller(lower_level[level - 1][2 * i], lower_level[level - 1][2 * i + 1]);
        end
        for (int i = 8 >> level; i < 8; i++) begin
          upper_level[level][i] = 6'd63;
          lower_level[level][i] = 6'd63;
        end
      end
      group_upper[g] = smaller(upper_level[2][0], upper_level[2][1]);
      group_lower[g] = smaller(lower_level[2][0], lower_level[2][1]);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= compare_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (compare_valid) begin
      partial_pair <= compare_pair;
      partial_bits <= compare_bits;
      partial_upper <= group_upper;
      partial_lower <= group_lower;
      partial_leaving <= leaving_differs ? leaving_value : 6'd63;
    end
  end

  // MINIMUM, SECOND HALF
  // The last levels go straight into the RMU buffer, which registers them.
  always_comb begin
    res_valid = partial_valid;
    res_pair = partial_pair;
    res_bit = partial_bits;
    res_rel[11:6] = smaller(smaller(partial_upper[0], partial_upper[1]),
                            smaller(smaller(partial_upper[2], partial_upper[3]), partial_leaving));
    res_rel[5:0] = smaller(smaller(partial_lower[0], partial_lower[1]), smaller(partial_lower[2], partial_lower[3]));
  end

  // PAIR FLAGS
  always_ff @(posedge gclk) begin
    if (rst) begin
      flags_valid <= 1'b0;
    end else begin
      flags_valid <= b_start;
    end
  end

  always_ff @(posedge gclk) begin
    if (b_start) begin
      for (int i = 0; i < STEPS; i++) begin
        flags[5 * i +: 5] <= {b_pairs[11 * i + 10], b_pairs[11 * i + 9], b_pairs[11 * i + 8],
                              b_pairs[11 * i + 7], b_pairs[11 * i + 3]};
      end
    end
  end

  // CLOCK GATE
  logic busy;
  logic enable;

  assign busy = finished_valid | ~&queue_empty | sweep_active | sweep_ready | (|read_q) | step_valid
              | compare_valid | partial_valid | res_valid | flags_valid;
  assign enable = rst | b_start | (|b_st_valid) | ml_valid | busy;

  sova_clock_gate u_cg (
    .clk     (clk),
    .en      (enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // CHECKS
  // Row numbers and tags below exist for the assertions only and carry no function.
  int finished_count;
  int segment_start;
  int window_live;
  int ring_tag [2][32];
  int bank_tag [2][128];
  int queue_tag [2][QUEUE_DEPTH];
  int queue_head [2];
  int queue_tail [2];
  int upper_row_number;
  int lower_row_number;

  assign upper_row_number = segment_start + 47 - 2 * int'(issue_step);
  assign lower_row_number = upper_row_number - 1;

  always_ff @(posedge gclk) begin
    if (rst) begin
      finished_count <= 0;
      segment_start <= 0;
      window_live <= 0;
      queue_head <= '{0, 0};
      queue_tail <= '{0, 0};
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 32; i++) begin
          ring_tag[b][i] <= -1000;
        end
        for (int i = 0; i < 128; i++) begin
          bank_tag[b][i] <= -1000;
        end
      end
    end else begin
      if (finished_valid) begin
        finished_count <= finished_count + 1;
        ring_tag[finished_row[0]][finished_row[5:1]] <= finished_count - 6;
      end
      for (int b = 0; b < 2; b++) begin
        if (bank_write[b]) begin
          bank_tag[b][bank_addr[b]] <= queue_empty[b] ? finished_count - 6 : queue_tag[b][queue_head[b]];
        end
        if (queue_push[b]) begin
          queue_tag[b][queue_tail[b]] <= finished_count - 6;
          queue_tail[b] <= (queue_tail[b] + 1) % QUEUE_DEPTH;
        end
        if (queue_pop[b]) begin
          queue_head[b] <= (queue_head[b] + 1) % QUEUE_DEPTH;
        end
      end
      if (sweep_active && sweep_step == 5'(SWEEP_LAST)) begin
        segment_start <= segment_start + 16;
      end
      window_live <= window_live + int'(b_start) - int'(finish[4]);
    end
  end

  // From a random start rst is itself unknown until the synchronizer has flushed, so the checks
  // begin after the first edge with rst high.
  bit reset_seen = 1'b0;

  always_ff @(posedge gclk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (reset_seen && !rst) begin
      assert (!(b_start && ml_count < 8'd11))
        else $error("sova_pcu: ML bits of an iteration not delivered before its start");
      assert (!(ml_valid && ml_write == 8'(ML_DEPTH))) else $error("sova_pcu: ML FIFO overflow");
      assert ($onehot0(finish)) else $error("sova_pcu: two stages finished a row in one cycle");
      assert (!(finished_valid && !finish[finished_count % 5])) else $error("sova_pcu: rows out of step order");
      assert (window_live <= 2) else $error("sova_pcu: a third iteration started before stage 4 finished");
      // The sweep in progress, or the next one, still reads ring entries from row a-6 on.
      assert (!(finished_valid && finished_count - 6 >= segment_start + 58))
        else $error("sova_pcu: ring entry of row %0d overwritten while needed", finished_count - 70);
      assert (rows_ahead[0] < 8'sd100 && rows_ahead[1] < 8'sd100 && ring_ahead < 8'sd100 && steps_ahead < 8'sd100)
        else $error("sova_pcu: sweep counters out of range");
      if (issue) begin
        if (issue_step != 5'd0) begin
          assert (ring_tag[1][half[0]] == upper_row_number)
            else $error("sova_pcu: D of row %0d not ready", upper_row_number);
        end
        if (issue_step != 5'd0 || !LATE) begin
          assert (ring_tag[0][half[0]] == lower_row_number)
            else $error("sova_pcu: D of row %0d not ready", lower_row_number);
        end
        if (issue_step == 5'(OUTPUT_FIRST) && LATE) begin
          assert (ring_tag[0][half[0] ^ 5'd16] == segment_start + 46)
            else $error("sova_pcu: D of row %0d not ready in time", segment_start + 46);
        end
        for (int k = 0; k < 6; k++) begin
          assert (ring_tag[k % 2][half[3 - k / 2]] == lower_row_number - 6 + k || (early_begin && k == 5))
            else $error("sova_pcu: ML bit %0d not ready", lower_row_number + k);
        end
      end
      if (issue) begin
        assert (int'(half[0]) == (lower_row_number / 2) % 32) else $error("sova_pcu: ring index out of step");
      end
      if (sweep_read[0]) begin
        assert (int'(read_addr) == ((lower_row_number - 2) / 2) % 128)
          else $error("sova_pcu: bank address out of step");
      end
      if (early_begin) begin
        assert (finished_count - 6 == upper_row_number - 2) else $error("sova_pcu: early start on the wrong row");
      end
      if (sweep_read[1]) begin
        assert (bank_tag[1][read_addr] == upper_row_number - 2)
          else $error("sova_pcu: row %0d read before it was written", upper_row_number - 2);
      end
      if (sweep_read[0]) begin
        assert (bank_tag[0][read_addr] == lower_row_number - 2)
          else $error("sova_pcu: row %0d read before it was written", lower_row_number - 2);
      end
    end
  end

endmodule
