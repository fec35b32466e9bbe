// Symbol input: port flops, input buffer, array A frames and the puncture pattern check.
module sova_in #(
  parameter int NPAIR = sova_pkg::NPAIR
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sym_valid,
  input  logic [3:0]  sym_soft0,
  input  logic [3:0]  sym_soft1,
  input  logic        sym_erase0,
  input  logic        sym_erase1,
  input  logic        sym_frame,
  input  logic        cfg_new,
  input  logic        cfg_check,
  input  logic [2:0]  cfg_period,
  input  logic [6:0]  cfg_x,
  input  logic [6:0]  cfg_y,
  output logic        pair_acc,
  output logic [10:0] pair_data,
  output logic        ovr,
  output logic        mis,
  output logic        synced,
  output logic        cfg_applied,
  output logic        a_run,
  output logic        a_start,
  output logic [54:0] a_pairs
);

  localparam int ITER = sova_pkg::iter_cycles(NPAIR);
  localparam int AGE_W = $clog2(ITER + 1);
  localparam int BUFFER = sova_pkg::IN_BUFFER_PAIRS;
  localparam int HALF = sova_pkg::STEPS_PER_ITER;

  // PORT FLOPS
  logic        valid_q;
  logic [10:0] data_q;                           // {frame, erase1, erase0, soft1, soft0}

  // The reset synchronizer releases rst after edge 3, so the first pair is taken at edge 4.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= sym_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= {sym_frame, sym_erase1, sym_erase0, sym_soft1, sym_soft0};
  end

  // ACCEPT OR DROP
  // A pair is accepted while fewer than BUFFER pairs wait for array A, and dropped otherwise.
  // count is the number that waits before this edge; five of them leave at each a_start. A
  // source within the burst contract never finds the buffer full.
  logic [3:0] count;                             // pairs waiting for array A

  assign pair_acc = valid_q & (count < 4'(BUFFER));
  assign ovr = valid_q & (count >= 4'(BUFFER));
  assign pair_data = data_q;

  // INPUT BUFFER
  logic [10:0] buffer [BUFFER];
  logic [3:0]  write_index;
  logic        read_half;

  always_ff @(posedge clk) begin
    if (pair_acc) begin
      buffer[write_index] <= data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
    end else if (pair_acc) begin
      write_index <= (write_index == 4'(BUFFER - 1)) ? '0 : write_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_half <= 1'b0;
    end else if (a_start) begin
      read_half <= ~read_half;
    end
  end

  always_comb begin
    for (int i = 0; i < HALF; i++) begin
      a_pairs[11 * i +: 11] = read_half ? buffer[HALF + i] : buffer[i];
    end
  end

  // ARRAY A FRAMES
  logic [AGE_W-1:0] age;                         // cycles since the last frame start, saturated
  logic [AGE_W-1:0] age_next;
  logic [3:0]       count_next;
  logic             start_next;

  always_comb begin
    count_next = count;
    if (pair_acc) begin
      count_next = count_next + 4'd1;
    end
    if (a_start) begin
      count_next = count_next - 4'(HALF);
    end
  end

  assign age_next = a_start ? AGE_W'(1) : (age == AGE_W'(ITER)) ? age : age + AGE_W'(1);
  assign start_next = (count_next >= 4'(HALF)) & (age_next == AGE_W'(ITER));

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      age <= AGE_W'(ITER);
      a_start <= 1'b0;
      a_run <= 1'b0;
    end else begin
      count <= count_next;
      age <= age_next;
      a_start <= start_next;
      a_run <= start_next | (age_next != AGE_W'(ITER));
    end
  end

  // PATTERN CHECK
  logic       check_applied;
  logic [2:0] period_applied;
  logic [6:0] x_applied;
  logic [6:0] y_applied;
  logic       cfg_pending;
  logic [2:0] position;
  logic       frame_mark;
  logic       apply;
  logic       check_now;
  logic [2:0] period_now;
  logic [6:0] x_now;
  logic [6:0] y_now;
  logic [2:0] position_now;
  logic [2:0] position_next;
  logic       mismatch;

  assign frame_mark = pair_acc & data_q[10];
  assign apply = frame_mark & cfg_pending;

  // A new configuration takes effect with the frame mark that applies it, so that pair is checked with it.
  assign check_now = apply ? cfg_check : check_applied;
  assign period_now = apply ? cfg_period : period_applied;
  assign x_now = apply ? cfg_x : x_applied;
  assign y_now = apply ? cfg_y : y_applied;
  assign position_now = data_q[10] ? 3'd0 : position;
  assign position_next = (position_now + 3'd1 == period_now) ? 3'd0 : position_now + 3'd1;

  assign mismatch = pair_acc & check_now & (synced | data_q[10])
                  & ((data_q[8] != ~x_now[position_now]) | (data_q[9] != ~y_now[position_now]));

  always_ff @(posedge clk) begin
    if (rst) begin
      check_applied <= 1'b1;
      period_applied <= 3'd1;
      x_applied <= 7'h7f;
      y_applied <= 7'h7f;
      cfg_pending <= 1'b0;
      cfg_applied <= 1'b0;
      synced <= 1'b0;
      position <= '0;
      mis <= 1'b0;
    end else begin
      check_applied <= check_now;
      period_applied <= period_now;
      x_applied <= x_now;
      y_applied <= y_now;
      cfg_pending <= cfg_new | (cfg_pending & ~apply);
      cfg_applied <= cfg_applied | apply;
      synced <= synced | frame_mark;
      if (pair_acc) begin
        position <= position_next;
      end
      mis <= mismatch;
    end
  end

  // CHECKS
  // From a random start rst is itself unknown until the synchronizer has flushed, so the checks
  // begin after the first edge with rst high. The flag serves the checks alone.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen) begin
    end
    if (reset_seen && !rst) begin
      assert (count <= 4'(BUFFER)) else $error("sova_in: %0d pairs waiting", count);
      assert (!cfg_new || cfg_period != 3'd0) else $error("sova_in: configuration with period 0");
    end
  end

endmodule
