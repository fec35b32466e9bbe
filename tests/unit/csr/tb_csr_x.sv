// Four-state testbench of the register file: no unknown output after both resets.
`timescale 1ps/1ps

module tb_csr_x;

  integer errors = 0;
  integer cycles = 0;
  integer transfers = 0;

  // CLOCKS
  reg hclk = 1'b0;
  reg clk = 1'b0;

  always #1250 hclk = !hclk;

  initial begin
    #313;
    forever #625 clk = !clk;
  end

  // DEVICE UNDER TEST
  reg         ahb_hresetn = 1'b0;
  reg         ahb_hsel = 1'b0;
  reg  [11:0] ahb_haddr = 12'h000;
  reg  [1:0]  ahb_htrans = 2'd0;
  reg         ahb_hwrite = 1'b0;
  reg  [2:0]  ahb_hsize = 3'd2;
  reg  [31:0] ahb_hwdata = 32'd0;
  reg         ahb_hready = 1'b1;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  reg         rst = 1'b1;
  reg         ack_enable = 1'b0;
  wire        cfg_new;
  wire        cfg_check;
  wire [2:0]  cfg_period;
  wire [6:0]  cfg_x;
  wire [6:0]  cfg_y;
  wire        cnt_clear;
  reg  [31:0] count = 32'd0;

  sova_csr dut (
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .clk(clk),
    .rst(rst),
    .ack_enable(ack_enable),
    .cfg_new(cfg_new),
    .cfg_check(cfg_check),
    .cfg_period(cfg_period),
    .cfg_x(cfg_x),
    .cfg_y(cfg_y),
    .cnt_clear(cnt_clear),
    .cnt_bits(count),
    .cnt_errors(~count),
    .cnt_overruns(count + 32'd7),
    .cnt_mismatches(count ^ 32'h0F0F_0F0F),
    .synced(count[3]),
    .cfg_applied(count[4])
  );

  always @(posedge clk) begin
    if (rst)
      count <= 32'd0;
    else
      count <= count + 32'd3;
  end

  // CHECKS
  reg ahb_out_of_reset = 1'b0;
  reg core_out_of_reset = 1'b0;
  reg data_known = 1'b0;

  always @(negedge hclk) begin
    if (ahb_out_of_reset) begin
      cycles = cycles + 1;
      if (^{ahb_hreadyout, ahb_hresp, ahb_hrdata} === 1'bx) begin
        errors = errors + 1;
        $display("ERROR %0t: unknown AHB output %b %b %h", $time, ahb_hreadyout, ahb_hresp, ahb_hrdata);
      end
    end
  end

  always @(negedge clk) begin
    if (core_out_of_reset && ^{cfg_new, cnt_clear} === 1'bx) begin
      errors = errors + 1;
      $display("ERROR %0t: unknown cfg_new %b or cnt_clear %b", $time, cfg_new, cnt_clear);
    end
    if (data_known && ^{cfg_check, cfg_period, cfg_x, cfg_y} === 1'bx) begin
      errors = errors + 1;
      $display("ERROR %0t: unknown configuration %b %b %b %b", $time, cfg_check, cfg_period, cfg_x, cfg_y);
    end
  end

  always @(posedge clk) begin
    if (cfg_new === 1'b1) begin
      transfers = transfers + 1;
      data_known <= 1'b1;
    end
  end

  // AHB
  task bus(input sel, input write, input [11:0] address, input [31:0] data);
    begin
      @(negedge hclk);
      ahb_hwdata = data;
      ahb_hsel = sel;
      ahb_htrans = sel ? 2'd2 : 2'd0;
      ahb_hwrite = write;
      ahb_haddr = address;
    end
  endtask

  integer index;

  initial begin
    // both resets, released apart
    repeat (3) @(negedge hclk);
    ahb_hresetn = 1'b1;
    @(negedge hclk);
    ahb_out_of_reset = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    ack_enable = 1'b1;
    @(posedge clk);
    #1;
    rst = 1'b0;
    @(negedge clk);
    core_out_of_reset = 1'b1;

    // the defaults reach the core within a few cycles
    index = 0;
    while (!data_known && index < 40) begin
      @(negedge hclk);
      index = index + 1;
    end
    if (!data_known) begin
      errors = errors + 1;
      $display("ERROR: no configuration transfer after reset");
    end
    $display("defaults captured %0d hclk cycles after the AHB reset", index + 1);

    // every register, a write, a snapshot
    for (index = 0; index < 12; index = index + 1)
      bus(1'b1, 1'b0, index * 4, 32'd0);
    bus(1'b1, 1'b1, 12'h00C, 32'h0000_1234);
    bus(1'b1, 1'b1, 12'h004, 32'h0000_0007);
    bus(1'b0, 1'b0, 12'h000, 32'h0000_0000);
    repeat (20) @(negedge hclk);
    for (index = 0; index < 12; index = index + 1)
      bus(1'b1, 1'b0, index * 4, 32'd0);
    bus(1'b0, 1'b0, 12'h000, 32'd0);

    // core reset alone, with ack_enable as the reset synchroniser gives it, then AHB reset alone
    @(posedge clk);
    #1;
    ack_enable = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    rst = 1'b1;
    repeat (5) @(posedge clk);
    #1;
    ack_enable = 1'b1;
    @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (10) @(negedge hclk);
    @(negedge hclk);
    ahb_hresetn = 1'b0;
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    for (index = 0; index < 12; index = index + 1)
      bus(1'b1, 1'b0, index * 4, 32'd0);
    bus(1'b0, 1'b0, 12'h000, 32'd0);
    repeat (20) @(negedge hclk);

    if (transfers < 3) begin
      errors = errors + 1;
      $display("ERROR: only %0d configuration transfers", transfers);
    end
    $display("tb_csr_x: %0d hclk cycles checked, %0d transfers", cycles, transfers);
    if (errors != 0) begin
      $display("FAIL tb_csr_x: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_csr_x");
    $finish;
  end

endmodule
