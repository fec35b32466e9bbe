// Core-clock side of the register file handshakes.
module sova_csr_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        ack_enable,

  // configuration from the hclk side
  input  logic        cfg_req,
  input  logic        cfg_hold_check,
  input  logic [2:0]  cfg_hold_period,
  input  logic [6:0]  cfg_hold_x,
  input  logic [6:0]  cfg_hold_y,
  input  logic        cfg_hold_clear,
  output logic        cfg_ack,

  // snapshot to the hclk side
  input  logic        snap_req,
  output logic        snap_ack,
  output logic [31:0] snap_hold_bits,
  output logic [31:0] snap_hold_errors,
  output logic [31:0] snap_hold_overruns,
  output logic [31:0] snap_hold_mismatches,
  output logic        snap_hold_synced,
  output logic        snap_hold_applied,

  // core
  output logic        cfg_new,
  output logic        cfg_check,
  output logic [2:0]  cfg_period,
  output logic [6:0]  cfg_x,
  output logic [6:0]  cfg_y,
  output logic        cnt_clear,
  input  logic [31:0] cnt_bits,
  input  logic [31:0] cnt_errors,
  input  logic [31:0] cnt_overruns,
  input  logic [31:0] cnt_mismatches,
  input  logic        synced,
  input  logic        cfg_applied
);

  logic cfg_req_seen;
  logic cfg_taken;
  logic cfg_capture;
  logic cfg_clear;
  logic snap_req_seen;
  logic snap_taken;
  logic snap_capture;

  // CONFIGURATION CAPTURE
  sova_sync u_cfg_req_sync (
    .clk(clk),
    .rst(rst),
    .d(cfg_req),
    .q(cfg_req_seen)
  );

  assign cfg_capture = cfg_req_seen & !cfg_taken & !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_taken <= 1'b0;
      cfg_new <= 1'b0;
    end else begin
      cfg_taken <= cfg_req_seen;
      cfg_new <= cfg_capture;
    end
  end

  // The acknowledge to hclk is a copy of cfg_taken that ack_enable clears at once.
  // Capture reads cfg_taken, so no enable here sees the asynchronous clear.
  always_ff @(posedge clk or negedge ack_enable) begin
    if (!ack_enable)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= cfg_req_seen & !rst;
  end

  always_ff @(posedge clk) begin
    if (cfg_capture) begin
      cfg_check <= cfg_hold_check;
      cfg_period <= cfg_hold_period;
      cfg_x <= cfg_hold_x;
      cfg_y <= cfg_hold_y;
      cfg_clear <= cfg_hold_clear;
    end
  end

  assign cnt_clear = cfg_new & cfg_clear;

  // COUNTER SNAPSHOT
  sova_sync u_snap_req_sync (
    .clk(clk),
    .rst(rst),
    .d(snap_req),
    .q(snap_req_seen)
  );

  assign snap_capture = snap_req_seen & !snap_taken & !rst;

  always_ff @(posedge clk) begin
    if (rst)
      snap_taken <= 1'b0;
    else
      snap_taken <= snap_req_seen;
  end

  always_ff @(posedge clk or negedge ack_enable) begin
    if (!ack_enable)
      snap_ack <= 1'b0;
    else
      snap_ack <= snap_req_seen & !rst;
  end

  // No reset on the held counters, because hclk may be taking them while the core is reset.
  always_ff @(posedge clk) begin
    if (snap_capture) begin
      snap_hold_bits <= cnt_bits;
      snap_hold_errors <= cnt_errors;
      snap_hold_overruns <= cnt_overruns;
      snap_hold_mismatches <= cnt_mismatches;
      snap_hold_synced <= synced;
      snap_hold_applied <= cfg_applied;
    end
  end

endmodule
