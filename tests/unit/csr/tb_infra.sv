// Unit testbench of the synchronisers, the clock gate and the SRAM wrappers.
`timescale 1ps/1ps

module tb_infra;

  localparam int HALF = 625;

  int errors = 0;
  int seed = 1;

  logic clk = 1'b0;

  always #HALF clk = !clk;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
  endtask

  // SYNCHRONISERS
  logic sync_rst = 1'b1;
  logic sync_d = 1'b0;
  logic sync2_q;
  logic sync3_q;
  logic [7:0] sync_history = '0;    // d at the last edges, newest in bit 0

  sova_sync #(.STAGES(2)) u_sync2 (
    .clk(clk),
    .rst(sync_rst),
    .d(sync_d),
    .q(sync2_q)
  );

  sova_sync #(.STAGES(3)) u_sync3 (
    .clk(clk),
    .rst(sync_rst),
    .d(sync_d),
    .q(sync3_q)
  );

  always @(posedge clk) begin
    if (sync_rst)
      sync_history <= '0;
    else
      sync_history <= {sync_history[6:0], sync_d};
  end

  task automatic test_sync();
    @(negedge clk);
    sync_rst = 1'b1;
    repeat (4) @(negedge clk);
    sync_rst = 1'b0;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge clk);
      if (sync2_q !== sync_history[1])
        fail($sformatf("sova_sync 2 stages gives %b, expected %b", sync2_q, sync_history[1]));
      if (sync3_q !== sync_history[2])
        fail($sformatf("sova_sync 3 stages gives %b, expected %b", sync3_q, sync_history[2]));
      sync_d = 1'($urandom());
      sync_rst = (cycle % 97) == 50;
    end
    sync_rst = 1'b0;
  endtask

  // RESET SYNCHRONISER
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic core_rst;
  logic ack_enable;
  time  ack_rose_at = 0;
  time  ack_fell_at = 0;

  sova_reset_sync u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst(core_rst),
    .ack_enable(ack_enable)
  );

  always @(posedge ack_enable) ack_rose_at = $time;
  always @(negedge ack_enable) ack_fell_at = $time;

  task automatic expect_rst(input logic value, input string when);
    if (core_rst !== value)
      fail($sformatf("rst is %b %s, expected %b", core_rst, when, value));
  endtask

  task automatic expect_ack(input logic value, input string when);
    if (ack_enable !== value)
      fail($sformatf("ack_enable is %b %s, expected %b", ack_enable, when, value));
  endtask

  task automatic test_reset_sync();
    time fell_at;

    // first release, from rst_n low since time 0, in mid-cycle
    expect_ack(1'b0, "with rst_n low from the start");
    rst_n = 1'b1;
    #1;
    expect_ack(1'b0, "right after rst_n rises");
    @(posedge clk);
    #1;
    expect_ack(1'b0, "after release edge 1");
    expect_rst(1'b1, "after release edge 1");
    @(posedge clk);
    #1;
    expect_ack(1'b1, "after release edge 2");
    expect_rst(1'b1, "after release edge 2");
    if (ack_rose_at != last_clk_rise)
      fail("ack_enable rose away from a clk edge");
    @(posedge clk);
    #1;
    expect_ack(1'b1, "after release edge 3");
    expect_rst(1'b0, "after release edge 3");
    repeat (2) @(posedge clk);
    expect_rst(1'b0, "with rst_n high");
    expect_ack(1'b1, "with rst_n high");

    // assertion, asynchronous in mid-cycle
    #300;
    rst_n = 1'b0;
    fell_at = $time;
    #1;
    if (u_rst_sync.first_stage !== 1'b0)
      fail("first stage not cleared at once by rst_n");
    expect_rst(1'b0, "right after rst_n falls");
    expect_ack(1'b0, "right after rst_n falls");
    if (ack_fell_at != fell_at)
      fail($sformatf("ack_enable fell at %0t, rst_n at %0t", ack_fell_at, fell_at));
    @(posedge clk);
    #1;
    expect_rst(1'b0, "after the first edge");
    expect_ack(1'b0, "after the first edge");
    @(posedge clk);
    #1;
    expect_rst(1'b1, "after the second edge");
    expect_ack(1'b0, "after the second edge");
    repeat (4) begin
      @(posedge clk);
      #1;
      expect_ack(1'b0, "while rst_n is low");
    end

    // release, in mid-cycle
    #200;
    rst_n = 1'b1;
    #1;
    expect_ack(1'b0, "right after rst_n rises");
    @(posedge clk);
    #1;
    expect_rst(1'b1, "after release edge 1");
    expect_ack(1'b0, "after release edge 1");
    @(posedge clk);
    #1;
    expect_rst(1'b1, "after release edge 2");
    expect_ack(1'b1, "after release edge 2");
    if (ack_rose_at != last_clk_rise)
      fail("ack_enable rose away from a clk edge");
    @(posedge clk);
    #1;
    expect_rst(1'b0, "after release edge 3");
    expect_ack(1'b1, "after release edge 3");

    // scan mode bypass
    scan_mode = 1'b1;
    #1;
    expect_rst(1'b0, "in scan mode with rst_n high");
    expect_ack(1'b1, "in scan mode with rst_n high");
    rst_n = 1'b0;
    #1;
    expect_rst(1'b1, "in scan mode with rst_n low");
    expect_ack(1'b0, "in scan mode with rst_n low");
    @(posedge clk);
    #1;
    expect_ack(1'b0, "in scan mode with rst_n low over a clk edge");
    #200;
    rst_n = 1'b1;
    #1;
    expect_rst(1'b0, "in scan mode after rst_n rises");
    expect_ack(1'b1, "in scan mode after rst_n rises");

    // The scan-mode pulse of rst_n has cleared the chain, which refills in two edges.
    scan_mode = 1'b0;
    #1;
    expect_ack(1'b0, "after scan mode, before a clk edge");
    @(posedge clk);
    #1;
    expect_ack(1'b0, "after scan mode, edge 1");
    @(posedge clk);
    #1;
    expect_ack(1'b1, "after scan mode, edge 2");
  endtask

  // CLOCK GATE
  logic gate_en = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;
  time  last_clk_rise = 0;
  time  last_clk_fall = 0;
  int   gated_edges = 0;

  sova_clock_gate u_cg (
    .clk(clk),
    .en(gate_en),
    .test_en(gate_test),
    .gclk(gated_clk)
  );

  always @(posedge clk) last_clk_rise = $time;
  always @(negedge clk) last_clk_fall = $time;

  always @(posedge gated_clk) begin
    gated_edges++;
    if ($time != last_clk_rise)
      fail("gated clock rises away from a clk edge");
  end

  always @(negedge gated_clk) begin
    if ($time != last_clk_fall)
      fail("gated clock falls away from a clk edge");
  end

  task automatic test_clock_gate();
    logic enable;
    logic test;
    logic pulse;
    int edges_before;
    for (int cycle = 0; cycle < 300; cycle++) begin
      @(negedge clk);
      enable = 1'($urandom());
      test = 1'($urandom());
      gate_en = enable;
      gate_test = test;
      pulse = enable | test;
      edges_before = gated_edges;

      // changes while clk is high must not reach the gated clock
      @(posedge clk);
      #100;
      gate_en = 1'($urandom());
      gate_test = 1'b0;
      #1;
      if (gated_edges - edges_before != int'(pulse))
        fail($sformatf("gated clock pulsed %0d times with en %b, test_en %b", gated_edges - edges_before, enable, test));
      if (gated_clk !== pulse)
        fail("gated clock changed while clk was high");
    end
    gate_en = 1'b0;
    gate_test = 1'b0;
  endtask

  // SRAM WRAPPERS
  // The wrappers are fed from flops on clk, as in the design, so that the gated
  // macro clock is seen against data that changes on the same edge.
  logic        scan_en_next = 1'b0;
  logic        ce_next = 1'b0;
  logic        we_next = 1'b0;
  logic [7:0]  addr_next = '0;
  logic [63:0] wdata_next = '0;
  logic        scan_en;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] wide_rdata;
  logic [31:0] narrow_rdata;
  logic [63:0] wide_model [0:127];
  logic [31:0] narrow_model [0:255];
  logic [63:0] wide_expect;
  logic [31:0] narrow_expect;
  logic        wide_known [0:127];
  logic        narrow_known [0:255];
  logic        wide_judged = 1'b0;
  logic        narrow_judged = 1'b0;
  int          wide_macro_edges = 0;
  int          narrow_macro_edges = 0;
  int          reads = 0;
  int          writes = 0;
  int          judged_writes = 0;                // writes whose old word is compared

  always_ff @(posedge clk) begin
    scan_en <= scan_en_next;
    ram_ce <= ce_next;
    ram_we <= we_next;
    ram_addr <= addr_next;
    ram_wdata <= wdata_next;
  end

  sova_sram_128x64 u_sram_wide (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr[6:0]),
    .wdata(ram_wdata),
    .rdata(wide_rdata)
  );

  sova_sram_256x32 u_sram_narrow (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata[31:0]),
    .rdata(narrow_rdata)
  );

  always @(posedge u_sram_wide.macro_clk) wide_macro_edges++;
  always @(posedge u_sram_narrow.macro_clk) narrow_macro_edges++;

  // reference, on the values before the edge
  // As in the kit's model, every enabled edge loads the read data with the addressed word as it
  // was before the edge, a write included. A word never written has no expected value.
  initial begin
    for (int i = 0; i < 128; i++)
      wide_known[i] = 1'b0;
    for (int i = 0; i < 256; i++)
      narrow_known[i] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (ram_ce && !scan_en) begin
      wide_expect = wide_model[ram_addr[6:0]];
      narrow_expect = narrow_model[ram_addr];
      wide_judged = wide_known[ram_addr[6:0]];
      narrow_judged = narrow_known[ram_addr];
      if (ram_we) begin
        wide_model[ram_addr[6:0]] = ram_wdata;
        narrow_model[ram_addr] = ram_wdata[31:0];
        wide_known[ram_addr[6:0]] = 1'b1;
        narrow_known[ram_addr] = 1'b1;
        writes++;
        if (wide_judged && narrow_judged)
          judged_writes++;
      end else begin
        reads++;
      end
    end
  end

  task automatic test_sram();
    int counted = 0;
    logic enable;
    logic shift;
    logic enable_was = 1'b0;
    logic shift_was = 1'b0;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      @(negedge clk);
      if (wide_judged && wide_rdata !== wide_expect)
        fail($sformatf("128x64 read %h, expected %h", wide_rdata, wide_expect));
      if (narrow_judged && narrow_rdata !== narrow_expect)
        fail($sformatf("256x32 read %h, expected %h", narrow_rdata, narrow_expect));
      if (wide_macro_edges - counted != int'(ram_ce_edge | scan_en_edge))
        fail("macro clock does not follow ce and scan_en");
      if (wide_macro_edges != narrow_macro_edges)
        fail("the two macro clocks differ");
      counted = wide_macro_edges;

      shift = (cycle % 500) >= 440;
      enable = ($urandom() % 4) != 0;
      scan_en_next = shift;
      ce_next = enable;
      we_next = cycle < 300 ? 1'b1 : 1'($urandom());
      addr_next = 8'($urandom() % (cycle < 300 ? 256 : 40));
      wdata_next = {$urandom(), $urandom()};
    end
    @(negedge clk);
    ce_next = 1'b0;
    scan_en_next = 1'b0;
    if (reads < 500 || writes < 500 || judged_writes < 500)
      fail($sformatf("SRAM traffic too thin: %0d reads, %0d writes, %0d of them judged", reads, writes, judged_writes));
  endtask

  // ce and scan_en as the last edge saw them
  logic ram_ce_edge = 1'b0;
  logic scan_en_edge = 1'b0;

  always @(posedge clk) begin
    ram_ce_edge <= ram_ce;
    scan_en_edge <= scan_en;
  end

  // SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fork
      begin
        #50ms;
        $fatal(1, "watchdog");
      end
    join_none
    test_sync();
    test_reset_sync();
    test_clock_gate();
    test_sram();
    if (errors != 0)
      $fatal(1, "tb_infra: %0d errors", errors);
    $display("tb_infra: %0d SRAM reads, %0d writes, %0d of them judged", reads, writes, judged_writes);
    $display("PASS tb_infra");
    $finish;
  end

endmodule
