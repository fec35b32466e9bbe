// AHB-Lite register file of the decoder, with its handshakes to the core clock.
module sova_csr (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        clk,
  input  logic        rst,
  input  logic        ack_enable,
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

  // REGISTER MAP, word addresses
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_RATE = 10'd2;
  localparam logic [9:0] WORD_PUNCT = 10'd3;
  localparam logic [9:0] WORD_STATUS = 10'd4;
  localparam logic [9:0] WORD_BITS = 10'd5;
  localparam logic [9:0] WORD_ERRORS = 10'd6;
  localparam logic [9:0] WORD_OVERRUNS = 10'd7;
  localparam logic [9:0] WORD_MISMATCHES = 10'd8;

  localparam logic [31:0] ID_VALUE = 32'h534F_5641;    // "SOVA"

  // Handshakes wait this many hclk cycles after ahb_hresetn, so that a request cut
  // short by the reset has reached the core and its acknowledge is seen here before
  // any held value changes.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  logic hreset;

  assign hreset = !ahb_hresetn;

  // ADDRESS PHASE
  logic       transfer;
  logic       read_taken;
  logic       write_taken;
  logic [9:0] word;
  logic       select_id;
  logic       select_ctrl;
  logic       select_rate;
  logic       select_punct;
  logic       select_status;
  logic       select_bits;
  logic       select_errors;
  logic       select_overruns;
  logic       select_mismatches;
  logic [3:0] lanes;

  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign read_taken = transfer & !ahb_hwrite;
  assign write_taken = transfer & ahb_hwrite;

  assign word = ahb_haddr[11:2];
  assign select_id = word == WORD_ID;
  assign select_ctrl = word == WORD_CTRL;
  assign select_rate = word == WORD_RATE;
  assign select_punct = word == WORD_PUNCT;
  assign select_status = word == WORD_STATUS;
  assign select_bits = word == WORD_BITS;
  assign select_errors = word == WORD_ERRORS;
  assign select_overruns = word == WORD_OVERRUNS;
  assign select_mismatches = word == WORD_MISMATCHES;

  always_comb begin
    if (ahb_hsize == 3'd0)
      lanes = 4'b0001 << ahb_haddr[1:0];
    else if (ahb_hsize == 3'd1)
      lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
    else
      lanes = 4'b1111;
  end

  // DATA PHASE OF A WRITE
  logic       ctrl_check;
  logic [2:0] rate_period;
  logic [6:0] punct_x;
  logic [6:0] punct_y;
  logic       write_ctrl;
  logic       write_rate;
  logic       write_punct;
  logic [1:0] write_lanes;    // no field above byte 1
  logic       config_write;
  logic       snap_write;
  logic       clear_write;
  logic       check_written;
  logic [2:0] period_written;
  logic [6:0] x_written;
  logic [6:0] y_written;

  always_ff @(posedge hclk) begin
    if (hreset) begin
      write_ctrl <= 1'b0;
      write_rate <= 1'b0;
      write_punct <= 1'b0;
    end else begin
      write_ctrl <= write_taken & select_ctrl;
      write_rate <= write_taken & select_rate;
      write_punct <= write_taken & select_punct;
    end
  end

  always_ff @(posedge hclk) begin
    write_lanes <= lanes[1:0];
  end

  assign config_write = write_ctrl | write_rate | write_punct;
  assign snap_write = write_ctrl & write_lanes[0] & ahb_hwdata[1];
  assign clear_write = write_ctrl & write_lanes[0] & ahb_hwdata[2];

  assign check_written = write_lanes[0] ? ahb_hwdata[0] : ctrl_check;
  assign period_written = write_lanes[0] ? ahb_hwdata[2:0] : rate_period;
  assign x_written = write_lanes[0] ? ahb_hwdata[6:0] : punct_x;
  assign y_written = write_lanes[1] ? ahb_hwdata[14:8] : punct_y;

  // CONTROL REGISTERS
  always_ff @(posedge hclk) begin
    if (hreset) begin
      ctrl_check <= 1'b1;
      rate_period <= 3'd1;
      punct_x <= 7'h7F;
      punct_y <= 7'h7F;
    end else begin
      if (write_ctrl)
        ctrl_check <= check_written;
      if (write_rate)
        rate_period <= period_written;
      if (write_punct) begin
        punct_x <= x_written;
        punct_y <= y_written;
      end
    end
  end

  // CONFIGURATION TRANSFER
  logic [2:0] settle_count;
  logic       settled;
  logic       cfg_pending;
  logic       cfg_pending_clear;
  logic       cfg_req;
  logic       cfg_ack;
  logic       cfg_ack_seen;
  logic       cfg_start;
  logic       cfg_done;
  logic       cfg_busy;
  logic       cfg_hold_check;
  logic [2:0] cfg_hold_period;
  logic [6:0] cfg_hold_x;
  logic [6:0] cfg_hold_y;
  logic       cfg_hold_clear;

  always_ff @(posedge hclk) begin
    if (hreset)
      settle_count <= SETTLE_CYCLES;
    else if (!settled)
      settle_count <= settle_count - 3'd1;
  end

  assign settled = settle_count == 3'd0;

  sova_sync u_cfg_ack_sync (
    .clk(hclk),
    .rst(hreset),
    .d(cfg_ack),
    .q(cfg_ack_seen)
  );

  assign cfg_start = cfg_pending & !cfg_req & !cfg_ack_seen & settled;
  assign cfg_done = cfg_req & cfg_ack_seen;

  // The reset leaves cfg_pending set, so the defaults go to the core after ahb_hresetn.
  always_ff @(posedge hclk) begin
    if (hreset) begin
      cfg_pending <= 1'b1;
      cfg_pending_clear <= 1'b0;
      cfg_req <= 1'b0;
      cfg_busy <= 1'b0;
    end else begin
      cfg_pending <= (cfg_pending & !cfg_start) | config_write;
      cfg_pending_clear <= (cfg_pending_clear & !cfg_start) | clear_write;
      cfg_req <= cfg_start | (cfg_req & !cfg_ack_seen);
      cfg_busy <= config_write | (cfg_busy & !(cfg_done & !cfg_pending));
    end
  end

  always_ff @(posedge hclk) begin
    if (cfg_start) begin
      cfg_hold_check <= ctrl_check;
      cfg_hold_period <= (rate_period == 3'd0) ? 3'd1 : rate_period;
      cfg_hold_x <= punct_x;
      cfg_hold_y <= punct_y;
      cfg_hold_clear <= cfg_pending_clear;
    end
  end

  // COUNTER SNAPSHOT
  logic        snap_pending;
  logic        snap_req;
  logic        snap_ack;
  logic        snap_ack_seen;
  logic        snap_start;
  logic        snap_take;
  logic        snap_busy;
  logic [31:0] snap_hold_bits;
  logic [31:0] snap_hold_errors;
  logic [31:0] snap_hold_overruns;
  logic [31:0] snap_hold_mismatches;
  logic        snap_hold_synced;
  logic        snap_hold_applied;
  logic [31:0] snap_bits;
  logic [31:0] snap_errors;
  logic [31:0] snap_overruns;
  logic [31:0] snap_mismatches;
  logic        snap_synced;
  logic        snap_applied;

  sova_sync u_snap_ack_sync (
    .clk(hclk),
    .rst(hreset),
    .d(snap_ack),
    .q(snap_ack_seen)
  );

  assign snap_busy = snap_pending | snap_req;
  assign snap_start = snap_pending & !snap_req & !snap_ack_seen & settled;
  assign snap_take = snap_req & snap_ack_seen;

  always_ff @(posedge hclk) begin
    if (hreset) begin
      snap_pending <= 1'b0;
      snap_req <= 1'b0;
    end else begin
      snap_pending <= (snap_pending & !snap_start) | (snap_write & !snap_busy);
      snap_req <= snap_start | (snap_req & !snap_ack_seen);
    end
  end

  always_ff @(posedge hclk) begin
    if (hreset) begin
      snap_bits <= '0;
      snap_errors <= '0;
      snap_overruns <= '0;
      snap_mismatches <= '0;
      snap_synced <= 1'b0;
      snap_applied <= 1'b0;
    end else if (snap_take) begin
      snap_bits <= snap_hold_bits;
      snap_errors <= snap_hold_errors;
      snap_overruns <= snap_hold_overruns;
      snap_mismatches <= snap_hold_mismatches;
      snap_synced <= snap_hold_synced;
      snap_applied <= snap_hold_applied;
    end
  end

  // CORE CLOCK SIDE
  sova_csr_core u_core (
    .clk(clk),
    .rst(rst),
    .ack_enable(ack_enable),
    .cfg_req(cfg_req),
    .cfg_hold_check(cfg_hold_check),
    .cfg_hold_period(cfg_hold_period),
    .cfg_hold_x(cfg_hold_x),
    .cfg_hold_y(cfg_hold_y),
    .cfg_hold_clear(cfg_hold_clear),
    .cfg_ack(cfg_ack),
    .snap_req(snap_req),
    .snap_ack(snap_ack),
    .snap_hold_bits(snap_hold_bits),
    .snap_hold_errors(snap_hold_errors),
    .snap_hold_overruns(snap_hold_overruns),
    .snap_hold_mismatches(snap_hold_mismatches),
    .snap_hold_synced(snap_hold_synced),
    .snap_hold_applied(snap_hold_applied),
    .cfg_new(cfg_new),
    .cfg_check(cfg_check),
    .cfg_period(cfg_period),
    .cfg_x(cfg_x),
    .cfg_y(cfg_y),
    .cnt_clear(cnt_clear),
    .cnt_bits(cnt_bits),
    .cnt_errors(cnt_errors),
    .cnt_overruns(cnt_overruns),
    .cnt_mismatches(cnt_mismatches),
    .synced(synced),
    .cfg_applied(cfg_applied)
  );

  // READ DATA
  // The address phase is decoded straight into ahb_hrdata. A read that meets the data
  // phase of a write to the same register takes the written bytes through the last
  // mux, because ahb_hwdata arrives late in the cycle.
  logic [31:0] read_value;
  logic [31:0] written_value;
  logic        forward;

  assign read_value = ({32{select_id}} & ID_VALUE)
                    | ({32{select_ctrl}} & {31'd0, ctrl_check})
                    | ({32{select_rate}} & {29'd0, rate_period})
                    | ({32{select_punct}} & {17'd0, punct_y, 1'b0, punct_x})
                    | ({32{select_status}} & {28'd0, snap_applied, snap_synced, snap_busy, cfg_busy})
                    | ({32{select_bits}} & snap_bits)
                    | ({32{select_errors}} & snap_errors)
                    | ({32{select_overruns}} & snap_overruns)
                    | ({32{select_mismatches}} & snap_mismatches);

  assign written_value = ({32{write_ctrl}} & {31'd0, check_written})
                       | ({32{write_rate}} & {29'd0, period_written})
                       | ({32{write_punct}} & {17'd0, y_written, 1'b0, x_written});

  assign forward = (write_ctrl & select_ctrl) | (write_rate & select_rate) | (write_punct & select_punct);

  always_ff @(posedge hclk) begin
    if (hreset)
      ahb_hrdata <= '0;
    else if (!read_taken)
      ahb_hrdata <= '0;
    else if (forward)
      ahb_hrdata <= written_value;
    else
      ahb_hrdata <= read_value;
  end

  // RESPONSE
  always_ff @(posedge hclk) begin
    ahb_hreadyout <= 1'b1;
  end

  assign ahb_hresp = 1'b0;

endmodule
