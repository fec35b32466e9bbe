// Scan shift testbench for the sova_dec layout netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MaxCycles = 1 << 16;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        dec_valid;
  logic        dec_bit;
  logic        dec_frame;
  logic [5:0]  dec_rel;

  logic [10:0] vectors [MaxCycles];  // rst_n, scan_mode, scan_en, scan_in[7:0]
  string       vector_file;
  string       result_file;
  int          cycles;
  int          result;

  sova_dec dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sym_valid     (1'b0),
    .sym_soft0     (4'd0),
    .sym_soft1     (4'd0),
    .sym_erase0    (1'b0),
    .sym_erase1    (1'b0),
    .sym_frame     (1'b0),
    .dec_valid     (dec_valid),
    .dec_bit       (dec_bit),
    .dec_rel       (dec_rel),
    .dec_frame     (dec_frame),
    .ahb_hresetn   (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // SHIFT
  // Both clocks run at 10 ns in phase. A vector is applied while the clocks are low,
  // 2.5 ns before the rising edge and 2.5 ns after the falling one, so that flops on
  // either edge take it a whole number of cycles later. scan_out is recorded at the
  // end of each cycle, just before the next vector.
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("results=%s", result_file)
        || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "usage: +vectors=FILE +results=FILE +cycles=N");
    if (cycles < 1 || cycles > MaxCycles)
      $fatal(1, "cycles must lie in 1 to %0d", MaxCycles);
    $readmemh(vector_file, vectors, 0, cycles - 1);
    result = $fopen(result_file, "w");
    if (result == 0)
      $fatal(1, "cannot write %s", result_file);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      {rst_n, scan_mode, scan_en, scan_in} = vectors[cycle];
      #2.5;
      clk = 1'b1;
      hclk = 1'b1;
      #5;
      clk = 1'b0;
      hclk = 1'b0;
      #2.5;
      $fwrite(result, "%h\n", scan_out);
    end

    $fclose(result);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
