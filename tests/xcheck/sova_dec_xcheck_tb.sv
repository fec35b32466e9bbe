`timescale 1ns / 1ps
// Four-state check that no control or decoded output of sova_dec is unknown after reset.
module sova_dec_xcheck_tb;

  reg         clk = 1'b0;
  reg         hclk = 1'b0;
  reg         rst_n = 1'b0;
  reg         ahb_hresetn = 1'b0;
  reg         sym_valid = 1'b0;
  reg  [3:0]  sym_soft0 = 4'd0;
  reg  [3:0]  sym_soft1 = 4'd0;
  reg         sym_erase0 = 1'b0;
  reg         sym_erase1 = 1'b0;
  reg         sym_frame = 1'b0;
  reg         ahb_hsel = 1'b0;
  reg  [11:0] ahb_haddr = 12'h0;
  reg  [1:0]  ahb_htrans = 2'b00;
  reg         ahb_hwrite = 1'b0;
  reg  [2:0]  ahb_hsize = 3'd2;
  reg  [31:0] ahb_hwdata = 32'h0;
  reg         ahb_hready = 1'b1;
  reg         scan_en = 1'b0;
  reg         scan_mode = 1'b0;
  reg  [7:0]  scan_in = 8'h0;
  wire        dec_valid;
  wire        dec_bit;
  wire [5:0]  dec_rel;
  wire        dec_frame;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [7:0]  scan_out;

  integer     bits_seen = 0;
  integer     reads_seen = 0;
  reg         checking = 1'b0;
  reg  [15:0] lfsr = 16'hACE1;
  reg  [31:0] data;

  always #0.625 clk = ~clk;
  initial begin
    #0.377;
    forever #1.25 hclk = ~hclk;
  end

  sova_dec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .sym_valid     (sym_valid),
    .sym_soft0     (sym_soft0),
    .sym_soft1     (sym_soft1),
    .sym_erase0    (sym_erase0),
    .sym_erase1    (sym_erase1),
    .sym_frame     (sym_frame),
    .dec_valid     (dec_valid),
    .dec_bit       (dec_bit),
    .dec_rel       (dec_rel),
    .dec_frame     (dec_frame),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHECKS
  always @(negedge clk) begin
    if (checking) begin
      if (^{dec_valid, dec_bit, dec_rel, dec_frame} === 1'bx) begin
        $display("XCHECK FAIL at %0.3f ns: dec_valid %b dec_bit %b dec_rel %b dec_frame %b", $realtime, dec_valid,
                 dec_bit, dec_rel, dec_frame);
        $finish;
      end
      if (^scan_out === 1'bx) begin
        $display("XCHECK FAIL at %0.3f ns: scan_out %b", $realtime, scan_out);
        $finish;
      end
      if (dec_valid === 1'b1)
        bits_seen = bits_seen + 1;
    end
  end

  always @(negedge hclk) begin
    if (checking && ^{ahb_hreadyout, ahb_hresp, ahb_hrdata} === 1'bx) begin
      $display("XCHECK FAIL at %0.3f ns: ahb_hreadyout %b ahb_hresp %b ahb_hrdata %h", $realtime, ahb_hreadyout,
               ahb_hresp, ahb_hrdata);
      $finish;
    end
  end

  // AHB TRANSFERS
  task ahb_transfer(input write, input [11:0] addr, input [31:0] wdata);
    begin
      @(posedge hclk);
      #0.6;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      ahb_haddr = addr;
      @(posedge hclk);
      #0.6;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = wdata;
      @(negedge hclk);
      data = ahb_hrdata;
      reads_seen = reads_seen + !write;
    end
  endtask

  task read_all;
    integer address;
    begin
      for (address = 0; address <= 12'h24; address = address + 4)
        ahb_transfer(1'b0, address, 32'h0);
    end
  endtask

  // STIMULUS
  integer cycle;

  initial begin
    if ($test$plusargs("no_core_reset"))
      rst_n = 1'b1;
    if ($test$plusargs("no_ahb_reset"))
      ahb_hresetn = 1'b1;

    repeat (10) @(posedge hclk);
    #0.6;
    ahb_hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    checking = 1'b1;

    read_all;

    // A pair every 4 cycles keeps to the source contract at NPAIR 2 and 4. A frame mark every 50.
    for (cycle = 0; cycle < 4 * 330; cycle = cycle + 1) begin
      @(negedge clk);
      sym_valid = (cycle % 4) == 0;
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      sym_soft0 = lfsr[3:0];
      sym_soft1 = lfsr[7:4];
      sym_frame = (cycle % 200) == 0;
    end
    @(negedge clk);
    sym_valid = 1'b0;
    repeat (40) @(negedge clk);

    // snapshot, then every register again
    ahb_transfer(1'b1, 12'h004, 32'h3);
    repeat (20) @(posedge hclk);
    read_all;

    if (bits_seen == 0) begin
      $display("XCHECK FAIL: no decoded bit was presented, so the released outputs went unchecked");
      $finish;
    end
    $display("XCHECK PASS: %0d bits and %0d register reads with no unknown output", bits_seen, reads_seen);
    $finish;
  end

endmodule
