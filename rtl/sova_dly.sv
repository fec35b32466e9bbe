// Delay line of the accepted pairs and the frames of array B.
module sova_dly #(
  parameter int NPAIR = sova_pkg::NPAIR
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        pair_acc,
  input  logic [10:0] pair_data,
  output logic        b_run,
  output logic        b_start,
  output logic [54:0] b_pairs
);

  localparam int ITER = sova_pkg::iter_cycles(NPAIR);
  localparam int AGE_W = $clog2(ITER + 1);
  localparam int STEPS = sova_pkg::STEPS_PER_ITER;
  localparam int DELAY = sova_pkg::DELAY_STEPS;
  localparam int AVAIL_W = 11;
  localparam logic signed [AVAIL_W-1:0] AVAIL_START = AVAIL_W'(-DELAY);
  localparam logic signed [AVAIL_W-1:0] AVAIL_STEP = AVAIL_W'(STEPS);
  localparam logic signed [AVAIL_W-1:0] AVAIL_LIMIT = 256;

  if (DELAY < 2 * STEPS) begin : delay_check
    $error("sova_dly: DELAY_STEPS must cover the next iteration's pairs");
  end

  // CLOCK GATE
  logic gclk;
  logic busy;
  logic enable;

  assign enable = rst | pair_acc | busy;

  sova_clock_gate u_cg (
    .clk     (clk),
    .en      (enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // WRITE
  logic        write_valid;
  logic [10:0] write_data;
  logic [8:0]  write_pair;                       // pair number modulo 512 of the pending write
  logic [8:0]  accepted;                         // pairs accepted, modulo 512

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_valid <= 1'b0;
      accepted <= '0;
    end else begin
      write_valid <= pair_acc;
      if (pair_acc) begin
        accepted <= accepted + 9'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (pair_acc) begin
      write_data <= pair_data;
      write_pair <= accepted;
    end
  end

  // READ SEQUENCE
  // The pairs of the next iteration are fetched as soon as they are stored and the pair register is
  // free, so array B can start in the cycle after the pair that releases it.
  typedef enum logic [1:0] {
    IDLE,
    READ,
    CAPTURE,
    READY
  } read_state_t;

  read_state_t      state;
  logic [9:0]       stored;                      // pairs written and not yet fetched
  logic [8:0]       read_pair;
  logic [2:0]       read_count;
  logic             begin_read;
  logic             read_issue;
  logic             read_last;
  logic             capture;
  logic             capture_macro;
  logic [2:0]       capture_slot;
  logic [54:0]      pairs;

  // The pair register may be refilled from the b_start cycle on, because the first new pair reaches
  // it two edges later. At that start DELAY_STEPS pairs beyond the next five are stored already.
  assign begin_read = ((state == IDLE) & (stored >= 10'(STEPS))) | ((state == READY) & b_start);

  // A write always goes first, so a read waits for a cycle when its macro is free.
  assign read_issue = (state == READ) & ~(write_valid & (write_pair[0] == read_pair[0]));
  assign read_last = read_count == 3'(STEPS - 1);

  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
      stored <= '0;
      read_pair <= '0;
      read_count <= '0;
      capture <= 1'b0;
    end else begin
      stored <= stored + (write_valid ? 10'd1 : 10'd0) - (begin_read ? 10'(STEPS) : 10'd0);
      capture <= read_issue;
      if (read_issue) begin
        read_pair <= read_pair + 9'd1;
        read_count <= read_last ? 3'd0 : read_count + 3'd1;
      end
      case (state)
        IDLE: begin
          if (begin_read) begin
            state <= READ;
          end
        end
        READ: begin
          if (read_issue & read_last) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          state <= READY;
        end
        READY: begin
          if (b_start) begin
            state <= READ;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (read_issue) begin
      capture_macro <= read_pair[0];
      capture_slot <= read_count;
    end
  end

  // DELAY MACROS
  logic        ce [2];
  logic        we [2];
  logic [7:0]  addr [2];
  logic [31:0] rdata [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      we[m] = write_valid & (write_pair[0] == 1'(m));
      ce[m] = we[m] | (read_issue & (read_pair[0] == 1'(m)));
      addr[m] = we[m] ? write_pair[8:1] : read_pair[8:1];
    end
  end

  sova_sram_256x32 u_delay0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[0]),
    .we      (we[0]),
    .addr    (addr[0]),
    .wdata   ({21'd0, write_data}),
    .rdata   (rdata[0])
  );

  sova_sram_256x32 u_delay1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[1]),
    .we      (we[1]),
    .addr    (addr[1]),
    .wdata   ({21'd0, write_data}),
    .rdata   (rdata[1])
  );

  // PAIR REGISTER
  // One comparison per slot: a variable part-select write is read differently by some simulators.
  always_ff @(posedge gclk) begin
    for (int slot = 0; slot < STEPS; slot++) begin
      if (capture & (capture_slot == 3'(slot))) begin
        pairs[11 * slot +: 11] <= capture_macro ? rdata[1][10:0] : rdata[0][10:0];
      end
    end
  end

  assign b_pairs = pairs;

  // ARRAY B FRAMES
  logic signed [AVAIL_W-1:0] avail;              // accepted - DELAY_STEPS - 5 x started
  logic signed [AVAIL_W-1:0] avail_next;
  logic [AGE_W-1:0]          age;
  logic [AGE_W-1:0]          age_next;
  logic                      ready_next;
  logic                      start_next;

  assign avail_next = avail + (pair_acc ? AVAIL_W'(1) : AVAIL_W'(0)) - (b_start ? AVAIL_STEP : AVAIL_W'(0));
  assign ready_next = (state == CAPTURE) | ((state == READY) & ~b_start);
  assign age_next = b_start ? AGE_W'(1) : (age == AGE_W'(ITER)) ? age : age + AGE_W'(1);
  assign start_next = ready_next & (avail_next >= AVAIL_STEP) & (age_next == AGE_W'(ITER));

  always_ff @(posedge gclk) begin
    if (rst) begin
      avail <= AVAIL_START;
      age <= AGE_W'(ITER);
      b_start <= 1'b0;
      b_run <= 1'b0;
    end else begin
      avail <= avail_next;
      age <= age_next;
      b_start <= start_next;
      b_run <= start_next | (age_next != AGE_W'(ITER));
    end
  end

  assign busy = write_valid | capture | (state == READ) | (state == CAPTURE) | b_run
              | ((state == IDLE) & (stored >= 10'(STEPS))) | ((state == READY) & (avail >= AVAIL_STEP));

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
      assert (avail < AVAIL_LIMIT) else $error("sova_dly: array B is %0d pairs behind", avail);
      assert (stored < 10'(512 - STEPS)) else $error("sova_dly: %0d pairs stored, the line is overwritten", stored);
      assert (!(b_start && stored < 10'(STEPS))) else $error("sova_dly: next pairs not stored at b_start");
    end
  end

endmodule
