// Decision rows waiting for a write cycle of their competitor bank.
module sova_pcu_queue #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [6:0]  push_addr,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic        empty,
  output logic [6:0]  head_addr,
  output logic [63:0] head_data
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [6:0]       addr [DEPTH];
  logic [63:0]      data [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;

  assign empty = count == '0;
  assign head_addr = addr[read_ptr];
  assign head_data = data[read_ptr];

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= advance(write_ptr);
      end
      if (pop) begin
        read_ptr <= advance(read_ptr);
      end
      count <= count + (PTR_W + 1)'(push) - (PTR_W + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      addr[write_ptr] <= push_addr;
      data[write_ptr] <= push_data;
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
    if (reset_seen && !rst) begin
      assert (!(push && !pop && count == (PTR_W + 1)'(DEPTH))) else $error("sova_pcu_queue: row lost on a full queue");
      assert (!(pop && empty)) else $error("sova_pcu_queue: pop of an empty queue");
    end
  end

endmodule
