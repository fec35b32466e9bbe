// Segment buffer and release of the soft bits at a fixed latency in steps.
module sova_rmu #(
  parameter int NPAIR = sova_pkg::NPAIR,
  parameter int LATENCY = sova_pkg::LATENCY_STEPS
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,                  // no gate of its own: buffers use the PCU gate
  input  logic        pair_acc,
  input  logic        gclk,
  input  logic        flags_valid,
  input  logic [24:0] flags,
  input  logic        res_valid,
  input  logic [2:0]  res_pair,
  input  logic [1:0]  res_bit,
  input  logic [11:0] res_rel,
  output logic        dec_valid,
  output logic        dec_bit,
  output logic [5:0]  dec_rel,
  output logic        dec_frame,
  output logic        rel_valid,
  output logic        rel_check,                // bit k >= 6, so m(k) is known
  output logic        rel_bit,
  output logic [5:0]  rel_state,                // m(k), u(k-1) in bit 5
  output logic [1:0]  rel_hard,                 // hard decisions of soft1, soft0
  output logic [1:0]  rel_erase                 // erase1, erase0
);

  localparam int STEPS = sova_pkg::STEPS_PER_ITER;
  localparam int SEGMENT = sova_pkg::SEGMENT;
  localparam int ENTRIES = 3 * SEGMENT;          // three segments, see the hazard below
  localparam int FLAG_ITERATIONS = 20;           // iterations of pair flags held
  localparam int LEAD_W = $clog2(LATENCY + 1);

  // SEGMENT BUFFER
  // A sweep runs as soon as its rows are in, so at a low pair rate it can finish long before
  // the bits of the segment two back are released. With three segments, the sweep of segment
  // s+3 waits for step 16s+100, which array B reaches only after pair 16s+100+DELAY_STEPS,
  // and the last bit of segment s leaves at pair 16s+15+LATENCY. No unreleased entry is
  // overwritten while LATENCY is at most DELAY_STEPS+85.
  if (LATENCY > sova_pkg::DELAY_STEPS + 85) begin : hazard_check
    $error("sova_rmu: LATENCY too long for a three-segment buffer");
  end

  logic       buffer_bit [ENTRIES];
  logic [5:0] buffer_rel [ENTRIES];
  logic [1:0] write_segment;
  logic [5:0] write_base;

  assign write_base = {write_segment, 4'b0000} + {2'b00, res_pair, 1'b0};

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_segment <= '0;
    end else if (res_valid && res_pair == 3'd0) begin
      write_segment <= (write_segment == 2'd2) ? 2'd0 : write_segment + 2'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (res_valid) begin
      buffer_bit[write_base + 6'd1] <= res_bit[1];
      buffer_rel[write_base + 6'd1] <= res_rel[11:6];
      buffer_bit[write_base] <= res_bit[0];
      buffer_rel[write_base] <= res_rel[5:0];
    end
  end

  // PAIR FLAGS
  logic [24:0] flag_ring [FLAG_ITERATIONS];
  logic [4:0]  flag_write;

  always_ff @(posedge gclk) begin
    if (rst) begin
      flag_write <= '0;
    end else if (flags_valid) begin
      flag_write <= (flag_write == 5'(FLAG_ITERATIONS - 1)) ? '0 : flag_write + 5'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (flags_valid) begin
      flag_ring[flag_write] <= flags;
    end
  end

  // RELEASE COUNT
  // pair_acc is high in the cycle after the edge that accepted the pair. It is registered
  // here, and the port flops load at the next edge, so RELEASE_CYCLES is 2.
  logic              accepted;
  logic [LEAD_W-1:0] lead;                       // pairs counted until bit 0 is due
  logic              release_bit;
  logic [5:0]        read_entry;
  logic [4:0]        read_iteration;
  logic [2:0]        read_step;
  logic [4:0]        read_flags;

  assign release_bit = accepted && lead == LEAD_W'(LATENCY);
  assign read_flags = flag_ring[read_iteration][5 * read_step +: 5];

  // A bit written in the cycle of its release is taken from the sweep directly, which saves
  // a cycle of latency.
  logic       bypass_upper;
  logic       bypass_lower;
  logic       read_bit;
  logic [5:0] read_rel;

  assign bypass_upper = res_valid && write_base + 6'd1 == read_entry;
  assign bypass_lower = res_valid && write_base == read_entry;
  assign read_bit = bypass_upper ? res_bit[1] : bypass_lower ? res_bit[0] : buffer_bit[read_entry];
  assign read_rel = bypass_upper ? res_rel[11:6] : bypass_lower ? res_rel[5:0] : buffer_rel[read_entry];

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
      lead <= '0;
      read_entry <= '0;
      read_iteration <= '0;
      read_step <= '0;
    end else begin
      accepted <= pair_acc;
      if (accepted && !release_bit) begin
        lead <= lead + 1'b1;
      end
      if (release_bit) begin
        read_entry <= (read_entry == 6'(ENTRIES - 1)) ? '0 : read_entry + 6'd1;
        if (read_step == 3'(STEPS - 1)) begin
          read_step <= '0;
          read_iteration <= (read_iteration == 5'(FLAG_ITERATIONS - 1)) ? '0 : read_iteration + 5'd1;
        end else begin
          read_step <= read_step + 3'd1;
        end
      end
    end
  end

  // PORT FLOPS
  always_ff @(posedge clk) begin
    if (rst || !release_bit) begin
      dec_valid <= 1'b0;
      dec_bit <= 1'b0;
      dec_rel <= '0;
      dec_frame <= 1'b0;
    end else begin
      dec_valid <= 1'b1;
      dec_bit <= read_bit;
      dec_rel <= read_rel;
      dec_frame <= read_flags[4];
    end
  end

  // MONITOR
  logic [2:0] released;                          // bits released, up to 6
  logic [5:0] history;                           // m(k) of the next bit to leave

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
      released <= '0;
      history <= '0;
    end else begin
      rel_valid <= release_bit;
      if (release_bit) begin
        history <= {read_bit, history[5:1]};
        if (released != 3'd6) begin
          released <= released + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_bit) begin
      rel_check <= released == 3'd6;
      rel_bit <= read_bit;
      rel_state <= history;
      rel_hard <= read_flags[1:0];
      rel_erase <= read_flags[3:2];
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

  // Fill marks exist for the assertions only.
  logic [ENTRIES-1:0]    filled;
  logic [FLAG_ITERATIONS-1:0] flags_filled;
  int                    released_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
      flags_filled <= '0;
      released_count <= 0;
    end else begin
      if (res_valid) begin
        assert (!reset_seen || (!filled[write_base] && !filled[write_base + 6'd1]))
          else $error("sova_rmu: unreleased bit overwritten at entry %0d", write_base);
        filled[write_base] <= 1'b1;
        filled[write_base + 6'd1] <= 1'b1;
      end
      if (release_bit) begin
        assert (!reset_seen || filled[read_entry] || bypass_upper || bypass_lower)
          else $error("sova_rmu: bit %0d released before it was ready", released_count);
        assert (!reset_seen || flags_filled[read_iteration])
          else $error("sova_rmu: flags of pair %0d released before they came", released_count);
        filled[read_entry] <= 1'b0;
        if (read_step == 3'(STEPS - 1)) begin
          flags_filled[read_iteration] <= 1'b0;
        end
        released_count <= released_count + 1;
      end
      if (flags_valid) begin
        assert (!reset_seen || !flags_filled[flag_write]) else $error("sova_rmu: unreleased pair flags overwritten");
        flags_filled[flag_write] <= 1'b1;
      end
    end
  end

endmodule
