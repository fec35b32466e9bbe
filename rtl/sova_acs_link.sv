// Switch-and-delay network that carries one stage's outputs to the next stage's inputs.
module sova_acs_link #(
  parameter int NPAIR = 4,
  parameter int STAGE = 0,            // producing stage, the consumer is STAGE + 1 modulo 5
  parameter int WIDTH = 10
) (
  input  logic                                 clk,
  input  logic [NPAIR-1:0][1:0][WIDTH-1:0]     produced,   // lane, output (0 for state j, 1 for j+32)
  input  logic [NPAIR-1:0][1:0][1:0]           select,     // consumer lane, input, one-hot tap
  output logic [NPAIR-1:0][1:0][WIDTH-1:0]     head,       // registered produced values
  output logic [NPAIR-1:0][1:0][WIDTH-1:0]     consumed    // consumer lane, input (0 for state 2j, 1 for 2j+1)
);

  localparam int CONSUMER = (STAGE + 1) % 5;

  // CHAIN LAYOUT
  function automatic int chain_offset(input int lane, input int side);
    int offset = 0;
    for (int index = 0; index < 2 * lane + side; index++) begin
      offset += sova_acs_pkg::chain_length(NPAIR, STAGE, index / 2, index % 2);
    end
    return offset;
  endfunction

  localparam int TOTAL = chain_offset(NPAIR, 0);

  // DELAY CHAINS
  logic [WIDTH-1:0] delay_line [TOTAL];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NPAIR; lane++) begin
      for (int side = 0; side < 2; side++) begin
        delay_line[chain_offset(lane, side)] <= produced[lane][side];
        for (int delay = 1; delay < sova_acs_pkg::chain_length(NPAIR, STAGE, lane, side); delay++) begin
          delay_line[chain_offset(lane, side) + delay] <= delay_line[chain_offset(lane, side) + delay - 1];
        end
      end
    end
  end

  for (genvar lane = 0; lane < NPAIR; lane++) begin : heads
    for (genvar side = 0; side < 2; side++) begin : outputs
      assign head[lane][side] = delay_line[chain_offset(lane, side)];
    end
  end

  // TAPS
  // Stage 0 always goes through its select, because an all-zero select gives
  // the zero start metrics of iteration 0.
  for (genvar lane = 0; lane < NPAIR; lane++) begin : taps
    for (genvar entry = 0; entry < 2; entry++) begin : entries
      localparam int COUNT = sova_acs_pkg::tap_count(NPAIR, CONSUMER, lane, entry);
      logic [WIDTH-1:0] tapped [COUNT];

      for (genvar tap = 0; tap < COUNT; tap++) begin : sources
        localparam int SOURCE = chain_offset(sova_acs_pkg::tap_lane(NPAIR, CONSUMER, lane, entry, tap),
                                             sova_acs_pkg::tap_side(NPAIR, CONSUMER, lane, entry, tap))
                                + sova_acs_pkg::tap_delay(NPAIR, CONSUMER, lane, entry, tap) - 1;
        assign tapped[tap] = delay_line[SOURCE];
      end

      if (COUNT == 1 && CONSUMER != 0) begin : direct
        assign consumed[lane][entry] = tapped[0];
      end else begin : switched
        always_comb begin
          consumed[lane][entry] = '0;
          for (int tap = 0; tap < COUNT; tap++) begin
            consumed[lane][entry] |= {WIDTH{select[lane][entry][tap]}} & tapped[tap];
          end
        end
      end
    end
  end

endmodule
