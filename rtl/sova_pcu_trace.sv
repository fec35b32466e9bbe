// One competitor trace of the backward sweep, stepping back through two rows a cycle.
module sova_pcu_trace #(
  parameter bit ODD = 1'b0                      // the slot of traces that start on odd rows
) (
  input  logic        clk,
  input  logic        step,
  input  logic        begin_trace,              // a new trace takes the slot in this step
  input  logic [63:0] upper,                    // decisions of row R (odd)
  input  logic [63:0] lower,                    // decisions of row R-1 (even)
  input  logic [5:0]  start,                    // competitor state of the new trace
  input  logic [5:0]  start_diff,               // its metric difference
  input  logic        upper_bit,                // ML bit of row R
  input  logic        lower_bit,                // ML bit of row R-1
  output logic        upper_differs,
  output logic        lower_differs,
  output logic [5:0]  value
);

  logic [5:0]  state;
  logic [31:0] lower_even;
  logic [31:0] lower_odd;
  logic        upper_pick;
  logic [5:0]  state_upper;
  logic [4:0]  lower_base;
  logic        lower_select;
  logic        lower_pick;
  logic [5:0]  state_lower;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      lower_even[i] = lower[2 * i];
      lower_odd[i] = lower[2 * i + 1];
    end
  end

  // TWO STEPS BACK
  // The lower row is read at both successors of the upper step's state, and the upper
  // decision picks one, so the two 64:1 muxes do not chain.
  assign upper_pick = upper[state];

  if (ODD) begin : odd_slot
    assign state_upper = begin_trace ? start : {state[4:0], upper_pick};
    assign lower_base = begin_trace ? start[5:1] : state[4:0];
    assign lower_select = begin_trace ? start[0] : upper_pick;
    assign state_lower = {state_upper[4:0], lower_pick};
  end else begin : even_slot
    assign state_upper = {state[4:0], upper_pick};
    assign lower_base = state[4:0];
    assign lower_select = upper_pick;
    assign state_lower = begin_trace ? start : {state_upper[4:0], lower_pick};
  end

  assign lower_pick = lower_select ? lower_odd[lower_base] : lower_even[lower_base];

  // COMPARE WITH THE ML PATH
  assign upper_differs = state_upper[0] ^ upper_bit;
  assign lower_differs = state_lower[0] ^ lower_bit;

  always_ff @(posedge clk) begin
    if (step) begin
      state <= state_lower;
      if (begin_trace) begin
        value <= start_diff;
      end
    end
  end

endmodule
