// Monitor counters: presented bits, channel errors, overruns and pattern mismatches.
module sova_mon (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ovr,
  input  logic        mis,
  input  logic        cnt_clear,
  input  logic        rel_valid,
  input  logic        rel_check,
  input  logic        rel_bit,
  input  logic [5:0]  rel_state,
  input  logic [1:0]  rel_hard,
  input  logic [1:0]  rel_erase,
  output logic [31:0] cnt_bits,
  output logic [31:0] cnt_errors,
  output logic [31:0] cnt_overruns,
  output logic [31:0] cnt_mismatches
);

  // CLOCK GATE
  logic gclk;
  logic enable;

  assign enable = rst | cnt_clear | rel_valid | ovr | mis;

  sova_clock_gate u_cg (
    .clk     (clk),
    .en      (enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // CHANNEL ERRORS
  // Re-encode bit k from m(k) and compare with the hard decisions that were transmitted.
  logic [6:0] register;
  logic [1:0] code;
  logic [1:0] wrong;
  logic [1:0] errors;

  assign register = {rel_bit, rel_state};
  assign code[0] = ^(register & 7'o171);
  assign code[1] = ^(register & 7'o133);
  assign wrong = ~rel_erase & (rel_hard ^ code);
  assign errors = (rel_valid && rel_check) ? 2'(wrong[0]) + 2'(wrong[1]) : 2'd0;

  // COUNTERS
  // A clear in the same cycle as an event leaves the counter at that event's count.
  function automatic logic [31:0] count(input logic [31:0] value, input logic [1:0] step, input logic clear);
    logic [32:0] sum;
    sum = (clear ? 33'd0 : {1'b0, value}) + 33'(step);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  always_ff @(posedge gclk) begin
    if (rst) begin
      cnt_bits <= '0;
      cnt_errors <= '0;
      cnt_overruns <= '0;
      cnt_mismatches <= '0;
    end else begin
      cnt_bits <= count(cnt_bits, 2'(rel_valid), cnt_clear);
      cnt_errors <= count(cnt_errors, errors, cnt_clear);
      cnt_overruns <= count(cnt_overruns, 2'(ovr), cnt_clear);
      cnt_mismatches <= count(cnt_mismatches, 2'(mis), cnt_clear);
    end
  end

endmodule
