`timescale 1ns / 1ps
// Core reset that meets a counter snapshot of sova_dec, checked at the ports.
module sova_dec_reset_tb;

  localparam realtime HCLK_NS = 2.5;
  localparam realtime DRIVE_NS = 0.6;       // AHB inputs change this long after hclk rises
  localparam int ITERATION_CYCLES = 20;     // I at NPAIR = 2
  localparam int BUFFER_PAIRS = 10;
  localparam int BURST_CYCLES = 300;
  localparam int RESET_CYCLES = 8;
  localparam int POLL_LIMIT = 100;
  localparam int TAKE_CYCLES = 5;           // hclk cycles from the SNAP write to SNAP_BUSY clear

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] BITS = 12'h014;
  localparam logic [11:0] OVERRUNS = 12'h01C;
  localparam logic [31:0] CHECK_SNAP = 32'h3;

  // DUT
  logic        clk = 0;
  logic        rst_n = 0;
  logic        hclk = 0;
  logic        sym_valid = 0;
  logic        sym_frame = 0;
  logic        dec_valid;
  logic        dec_bit;
  logic [5:0]  dec_rel;
  logic        dec_frame;
  logic        ahb_hresetn = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 0;
  logic [31:0] ahb_hwdata = 0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0]  scan_out;

  sova_dec dut (
    .sym_soft0 (4'd0),
    .sym_soft1 (4'd0),
    .sym_erase0(1'b0),
    .sym_erase1(1'b0),
    .ahb_hsel  (1'b1),
    .ahb_hsize (3'd2),
    .ahb_hready(1'b1),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (8'd0),
    .*
  );

  realtime clk_ns = 1.25;
  int      phase_ps = 313;
  int      offset_ps = 7300;
  int      errors = 0;

  // The clock period, phase and reset offset come from plusargs, so their delays are not constant.
  // verilator lint_off ZERODLY

  task automatic check(input bit good, input string message);
    if (!good) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      errors++;
    end
  endtask

  // AHB MASTER
  task automatic address_phase(input logic [1:0] trans, input logic [11:0] address, input logic write);
    ahb_htrans = trans;
    ahb_haddr = address;
    ahb_hwrite = write;
  endtask

  // The tasks below are entered at a rising edge of hclk and return at one.
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    #(DRIVE_NS);
    address_phase(NONSEQ, address, 1);
    @(posedge hclk);
    #(DRIVE_NS);
    address_phase(IDLE, 0, 0);
    ahb_hwdata = data;
    @(posedge hclk);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    #(DRIVE_NS);
    address_phase(NONSEQ, address, 0);
    @(posedge hclk);
    #(DRIVE_NS);
    address_phase(IDLE, 0, 0);
    @(negedge hclk);
    data = ahb_hrdata;
    @(posedge hclk);
  endtask

  // Reads STATUS back to back. The read whose address phase ends at edge k shows the register
  // as edge k-1 left it, so the edge that cleared SNAP_BUSY is counted from the entry edge.
  task automatic wait_snapshot(output int clear_edge);
    clear_edge = -1;
    #(DRIVE_NS);
    address_phase(NONSEQ, STATUS, 0);
    for (int k = 1; k <= POLL_LIMIT; k++) begin
      @(posedge hclk);
      @(negedge hclk);
      if (ahb_hrdata[1] === 1'b0) begin
        clear_edge = k - 1;
        break;
      end
    end
    address_phase(IDLE, 0, 0);
    @(posedge hclk);
  endtask

  task automatic snapshot(output logic [31:0] overruns, output logic [31:0] bits, output logic [31:0] status);
    int clear_edge;
    ahb_write(CTRL, CHECK_SNAP);
    wait_snapshot(clear_edge);
    check(clear_edge >= 0, "SNAP_BUSY never clears");
    ahb_read(OVERRUNS, overruns);
    ahb_read(BITS, bits);
    ahb_read(STATUS, status);
  endtask

  // WATCHDOG
  initial begin
    #20us;
    $display("BENCH FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

  initial begin
    int          waiting;
    int          since_start;
    bit          starting;
    bit          accepted;
    int          predicted;
    bit          expect_cleared;
    int          clear_edge;
    realtime     write_end;
    realtime     fall;
    realtime     rise;
    logic [31:0] overruns_before, bits_before, status_before;
    logic [31:0] overruns, bits, status;

    void'($value$plusargs("period_ns=%f", clk_ns));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("offset_ps=%d", offset_ps));
    $display("clk %0.3f ns, phase %0d ps, reset %0d ps after the SNAP write", clk_ns, phase_ps, offset_ps);

    // The AHB side samples the acknowledge at the third hclk edge after the SNAP write ends. The
    // outcome is defined only away from that edge, so an offset within 1 ns after it is refused.
    expect_cleared = offset_ps < 3000 * HCLK_NS;
    if (offset_ps < 0 || (offset_ps >= 3000 * HCLK_NS && offset_ps <= 3000 * HCLK_NS + 1000)) begin
      $display("BENCH FAIL offset_ps=%0d has no defined outcome", offset_ps);
      $finish;
    end

    // CLOCKS
    fork
      forever #(HCLK_NS / 2) hclk = ~hclk;
      begin
        #(HCLK_NS / 2 + phase_ps / 1000.0) clk = 1;
        forever #(clk_ns / 2) clk = ~clk;
      end
    join_none

    // POWER-UP RESETS
    repeat (3) @(posedge hclk);
    #(DRIVE_NS);
    ahb_hresetn = 1;
    repeat (RESET_CYCLES + 2) @(posedge clk);
    #(clk_ns / 2);
    rst_n = 1;
    repeat (6) @(posedge clk);

    // OVERRUN BURST
    // Every cycle carries a pair. The drops follow the input buffer model (interface specification, Overrun).
    waiting = 0;
    since_start = ITERATION_CYCLES;
    starting = 0;
    predicted = 0;
    for (int cycle = 0; cycle < BURST_CYCLES; cycle++) begin
      @(negedge clk);
      sym_valid = 1;
      sym_frame = cycle == 0;
      @(posedge clk);
      accepted = waiting < BUFFER_PAIRS;
      predicted += accepted ? 0 : 1;
      waiting += (accepted ? 1 : 0) - (starting ? 5 : 0);
      since_start = starting ? 1 : (since_start < ITERATION_CYCLES ? since_start + 1 : ITERATION_CYCLES);
      starting = waiting >= 5 && since_start == ITERATION_CYCLES;
    end
    @(negedge clk);
    sym_valid = 0;
    sym_frame = 0;
    repeat (40) @(posedge clk);

    // COUNTERS BEFORE THE RESET
    @(posedge hclk);
    snapshot(overruns_before, bits_before, status_before);
    $display("before the reset: OVERRUNS %0d (model %0d), BITS %0d, SYNCED %0d",
             overruns_before, predicted, bits_before, status_before[2]);
    check(overruns_before != 0, "OVERRUNS is 0 after the burst");
    check(overruns_before == predicted, $sformatf("OVERRUNS %0d after the burst, expected %0d", overruns_before, predicted));
    check(status_before[2] === 1'b1, "SYNCED is clear after a frame mark");

    // RESET DURING THE SNAPSHOT
    ahb_write(CTRL, CHECK_SNAP);
    write_end = $realtime;
    fall = 0;
    rise = 0;
    fork
      begin
        #(offset_ps / 1000.0);
        rst_n = 0;
        fall = $realtime;
        repeat (RESET_CYCLES) @(posedge clk);
        #(clk_ns / 2);
        rst_n = 1;
        rise = $realtime;
      end
      wait_snapshot(clear_edge);
    join
    ahb_read(OVERRUNS, overruns);
    ahb_read(BITS, bits);
    ahb_read(STATUS, status);
    $display("rst_n low from %0.3f to %0.3f ns after the SNAP write, SNAP_BUSY clear %0d hclk cycles after it",
             fall - write_end, rise - write_end, clear_edge);
    $display("snapshot: OVERRUNS %0d, BITS %0d, SYNCED %0d", overruns, bits, status[2]);
    check(clear_edge >= 0, "SNAP_BUSY never clears");
    if (expect_cleared) begin
      check(write_end + clear_edge * HCLK_NS > rise, "snapshot completes before the core leaves reset");
      check(overruns === 0, $sformatf("OVERRUNS %0d, expected the cleared 0", overruns));
      check(bits === 0, $sformatf("BITS %0d, expected the cleared 0", bits));
      check(status[2] === 1'b0, "SYNCED is set, expected the cleared 0");
    end else begin
      check(clear_edge <= TAKE_CYCLES, $sformatf("SNAP_BUSY clears %0d hclk cycles after the SNAP write", clear_edge));
      check(overruns === overruns_before, $sformatf("OVERRUNS %0d, expected %0d from before the reset", overruns, overruns_before));
      check(bits === bits_before, $sformatf("BITS %0d, expected %0d from before the reset", bits, bits_before));
      check(status[2] === 1'b1, "SYNCED is clear, expected 1 from before the reset");
    end

    // COUNTERS AFTER THE RESET
    repeat (20) @(posedge hclk);
    snapshot(overruns, bits, status);
    $display("after the reset: OVERRUNS %0d, BITS %0d, SYNCED %0d", overruns, bits, status[2]);
    check(overruns === 0, $sformatf("OVERRUNS %0d after the reset, expected 0", overruns));
    check(bits === 0, $sformatf("BITS %0d after the reset, expected 0", bits));
    check(status[2] === 1'b0, "SYNCED is set after the reset without a frame mark");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", errors);
    $finish;
  end

endmodule
