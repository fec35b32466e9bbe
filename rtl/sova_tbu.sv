// Survivor banks, trace-back blocks and the ML bit stream.
module sova_tbu #(
  parameter int NPAIR = sova_pkg::NPAIR
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        surv_we,
  input  logic [2:0]  surv_row,
  input  logic [39:0] surv_data,
  input  logic        best_valid,
  input  logic [5:0]  best_state,
  output logic        ml_valid,
  output logic        ml_bit
);

  localparam int BANKS = 4;
  localparam int BLOCK = sova_pkg::TB_BLOCK_ITERS;
  localparam int DEPTH = sova_pkg::TB_DEPTH_ITERS;
  localparam int ROWS = sova_pkg::SURV_ROWS_PER_ITER;
  localparam int STEPS = sova_pkg::STEPS_PER_ITER;
  localparam int BITS = BLOCK * STEPS;
  localparam int LAST_STEP = DEPTH + BLOCK - 1;  // issue step of the oldest decoded iteration

  // CLOCK GATE
  logic gclk;
  logic busy;
  logic enable;

  assign enable = rst | surv_we | best_valid | busy;

  sova_clock_gate u_cg (
    .clk     (clk),
    .en      (enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ROW WRITES
  logic        write_valid;
  logic [2:0]  write_row;
  logic [39:0] write_data;
  logic [3:0]  write_slot;                       // iteration modulo 10
  logic [1:0]  write_bank;

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= surv_we;
    end
  end

  always_ff @(posedge gclk) begin
    if (surv_we) begin
      write_row <= surv_row;
      write_data <= surv_data;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_slot <= '0;
      write_bank <= '0;
    end else if (write_valid & (write_row == 3'(ROWS - 1))) begin
      write_slot <= (write_slot == 4'(BLOCK - 1)) ? '0 : write_slot + 4'd1;
      if (write_slot == 4'(BLOCK - 1)) begin
        write_bank <= write_bank + 2'd1;
      end
    end
  end

  // BLOCK START
  logic [3:0] best_slot;
  logic [1:0] best_bank;
  logic [1:0] decades;                           // completed groups of 10 iterations, saturated at 2
  logic       trigger;

  assign trigger = best_valid & (best_slot == 4'(BLOCK - 1)) & (decades != 2'd0);

  always_ff @(posedge gclk) begin
    if (rst) begin
      best_slot <= '0;
      best_bank <= '0;
      decades <= '0;
    end else if (best_valid) begin
      best_slot <= (best_slot == 4'(BLOCK - 1)) ? '0 : best_slot + 4'd1;
      if (best_slot == 4'(BLOCK - 1)) begin
        best_bank <= best_bank + 2'd1;
        decades <= (decades == 2'd2) ? decades : decades + 2'd1;
      end
    end
  end

  // TRACE
  typedef enum logic [1:0] {
    START,
    ISSUE,
    CAPTURE
  } phase_t;

  logic        active;
  phase_t      phase;
  logic [4:0]  step;                             // reads completed in this block
  logic [5:0]  trace_state;                      // end state of the iteration at cur_slot, cur_bank
  logic [3:0]  cur_slot;
  logic [1:0]  cur_bank;
  logic        short_block;                      // block 1 decodes iteration 0 alone
  logic        decoding;
  logic [3:0]  decode_slot;
  logic        read;
  logic        done;
  logic [2:0]  read_row;
  logic [2:0]  select_slot;
  logic [1:0]  select_bank;
  logic [4:0]  path;

  assign decoding = step >= 5'(DEPTH);
  assign decode_slot = 4'(5'(LAST_STEP) - step);
  assign read = active & (phase == ISSUE) & (~decoding | ((decode_slot != 4'd0) & ~short_block));
  assign done = active & (phase == ISSUE) & ~read;
  assign read_row = 3'(sova_acs_pkg::surv_row_of(int'(trace_state)));

  always_ff @(posedge gclk) begin
    if (rst) begin
      active <= 1'b0;
      phase <= START;
    end else if (trigger) begin
      active <= 1'b1;
      phase <= START;
    end else if (active) begin
      case (phase)
        START: begin
          phase <= ISSUE;
        end
        ISSUE: begin
          phase <= CAPTURE;
          if (done) begin
            active <= 1'b0;
          end
        end
        default: begin
          phase <= ISSUE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (trigger) begin
      step <= '0;
      trace_state <= best_state;
      cur_slot <= best_slot;
      cur_bank <= best_bank;
      short_block <= decades == 2'd1;
    end else if (active & (phase == CAPTURE)) begin
      step <= step + 5'd1;
      trace_state <= {trace_state[0], path};
      cur_slot <= (cur_slot == 4'd0) ? 4'(BLOCK - 1) : cur_slot - 4'd1;
      if (cur_slot == 4'd0) begin
        cur_bank <= cur_bank - 2'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (read) begin
      select_slot <= 3'(sova_acs_pkg::surv_slot_of(int'(trace_state)));
      select_bank <= cur_bank;
    end
  end

  // SURVIVOR BANKS
  logic        bank_read [BANKS];
  logic        bank_write [BANKS];
  logic        ce [BANKS];
  logic [6:0]  addr [BANKS];
  logic [63:0] rdata [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = read & (cur_bank == 2'(b));
      bank_write[b] = write_valid & (write_bank == 2'(b));
      ce[b] = bank_read[b] | bank_write[b];
      addr[b] = bank_write[b] ? {write_slot, write_row} : {cur_slot, read_row};
    end
  end

  sova_sram_128x64 u_surv0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[0]),
    .we      (bank_write[0]),
    .addr    (addr[0]),
    .wdata   ({24'd0, write_data}),
    .rdata   (rdata[0])
  );

  sova_sram_128x64 u_surv1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[1]),
    .we      (bank_write[1]),
    .addr    (addr[1]),
    .wdata   ({24'd0, write_data}),
    .rdata   (rdata[1])
  );

  sova_sram_128x64 u_surv2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[2]),
    .we      (bank_write[2]),
    .addr    (addr[2]),
    .wdata   ({24'd0, write_data}),
    .rdata   (rdata[2])
  );

  sova_sram_128x64 u_surv3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[3]),
    .we      (bank_write[3]),
    .addr    (addr[3]),
    .wdata   ({24'd0, write_data}),
    .rdata   (rdata[3])
  );

  // The selected partial path goes straight into trace_state, one register after the macro.
  assign path = rdata[select_bank][5 * select_slot +: 5];

  // TURN-ROUND BUFFER
  // Blocks start at least 10 iterations (120 cycles) apart and a block is sent 60 to 109 cycles
  // after its best state, so one buffer serves: the next block writes it from cycle 40 of its own.
  logic [BITS-1:0] buffer;
  logic            out_active;
  logic [5:0]      out_position;
  logic            out_last;

  // One comparison per slot: a variable part-select write is read differently by some simulators.
  always_ff @(posedge gclk) begin
    for (int slot = 0; slot < BLOCK; slot++) begin
      if (active & (phase == ISSUE) & decoding & (decode_slot == 4'(slot))) begin
        buffer[STEPS * slot +: STEPS] <= trace_state[5:1];
      end
    end
  end

  assign out_last = out_position == 6'(BITS - 1);

  always_ff @(posedge gclk) begin
    if (rst) begin
      out_active <= 1'b0;
      out_position <= '0;
      ml_valid <= 1'b0;
      ml_bit <= 1'b0;
    end else begin
      if (done) begin
        out_active <= 1'b1;
        out_position <= short_block ? 6'(BITS - STEPS) : 6'd0;
      end else if (out_active) begin
        out_active <= ~out_last;
        out_position <= out_position + 6'd1;
      end
      ml_valid <= out_active;
      ml_bit <= out_active & buffer[out_position];
    end
  end

  assign busy = write_valid | active | out_active | ml_valid;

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
    if (reset_seen && !rst) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!(bank_read[b] & bank_write[b])) else $error("sova_tbu: read and write on bank %0d", b);
        assert (!ce[b] || addr[b] < 7'(BLOCK * ROWS)) else $error("sova_tbu: row address %0d on bank %0d", addr[b], b);
      end
      assert (!(trigger & active)) else $error("sova_tbu: block started during a trace");
      assert (!(active & decoding & out_active)) else $error("sova_tbu: turn-round buffer written while it is sent");
    end
  end

endmodule
