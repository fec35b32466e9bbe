// Switch-and-delay network that carries one stage's outputs to the next stage's inputs.
module sova_acs_link #(
  parameter int NPAIR = sova_pkg::NPAIR,
  parameter int STAGE = 0,            // producing stage, the consumer is STAGE + 1 modulo 5
  parameter int WIDTH = 10
) (
  input  logic                                 clk,
  input  logic [NPAIR-1:0][1:0][WIDTH-1:0]     produced,   // lane, side (0 for state j, 1 for j+32)
  input  logic [NPAIR-1:0][1:0][1:0]           select,     // consumer lane, input, one-hot tap
  output logic [NPAIR-1:0][1:0][WIDTH-1:0]     head,       // registered produced values
  output logic [NPAIR-1:0][1:0][WIDTH-1:0]     consumed    // consumer lane, input (0 for state 2j, 1 for 2j+1)
);

  localparam int CONSUMER = (STAGE + 1) % 5;

  // CHAIN LAYOUT
  function automatic int chain_offset(input int lane, input int side);
    int offset;
    offset = 0;
    for (int index = 0; index < 2 * lane + side; index++) begin
      offset += sova_acs_pkg::chain_length(NPAIR, STAGE, index / 2, index % 2);
    end
    return offset;
  endfunction

  localparam int TOTAL = chain_offset(NPAIR, 0);

  // DELAY CHAINS
  // Packed, so that synthesis keeps one flop per bit under the RTL's name. As an unpacked
  // array it was inferred as a memory and regrouped into wider words.
  logic [TOTAL-1:0][WIDTH-1:0] delay_line;

  for (genvar lane = 0; lane < NPAIR; lane++) begin : chains
    for (genvar side = 0; side < 2; side++) begin : sides
      localparam int OFFSET = chain_offset(lane, side);
      localparam int LENGTH = sova_acs_pkg::chain_length(NPAIR, STAGE, lane, side);

      always_ff @(posedge clk) begin
        delay_line[OFFSET] <= produced[lane][side];
      end

      for (genvar delay = 1; delay < LENGTH; delay++) begin : delays
        always_ff @(posedge clk) begin
          delay_line[OFFSET + delay] <= delay_line[OFFSET + delay - 1];
        end
      end

      assign head[lane][side] = delay_line[OFFSET];
    end
  end

  // TAPS
  // Stage 0 always goes through its select, because an all-zero select gives
  // the zero start metrics of iteration 0.
  function automatic int tap_source(input int lane, input int entry, input int tap);
    return chain_offset(sova_acs_pkg::tap_lane(NPAIR, CONSUMER, lane, entry, tap),
                        sova_acs_pkg::tap_side(NPAIR, CONSUMER, lane, entry, tap))
           + sova_acs_pkg::tap_delay(NPAIR, CONSUMER, lane, entry, tap) - 1;
  endfunction

  for (genvar lane = 0; lane < NPAIR; lane++) begin : taps
    for (genvar entry = 0; entry < 2; entry++) begin : entries
      localparam int COUNT = sova_acs_pkg::tap_count(NPAIR, CONSUMER, lane, entry);
      localparam int FIRST = tap_source(lane, entry, 0);
      localparam int SECOND = tap_source(lane, entry, COUNT - 1);

      if (COUNT == 1 && CONSUMER != 0) begin : direct
        assign consumed[lane][entry] = delay_line[FIRST];
      end else if (COUNT == 1) begin : gated
        assign consumed[lane][entry] = {WIDTH{select[lane][entry][0]}} & delay_line[FIRST];
      end else begin : switched
        assign consumed[lane][entry] = ({WIDTH{select[lane][entry][0]}} & delay_line[FIRST])
                                     | ({WIDTH{select[lane][entry][1]}} & delay_line[SECOND]);
      end
    end
  end

endmodule
