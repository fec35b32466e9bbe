// Power-up testbench of the register file with the core reset synchroniser.
`timescale 1ps/1ps

module tb_csr_powerup;

  localparam time HCLK_PS = 2500;
  localparam time CLK_PS = 1250;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_RATE = 12'h008;
  localparam logic [11:0] ADDR_PUNCT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_BITS = 12'h014;
  localparam logic [11:0] ADDR_ERRORS = 12'h018;
  localparam logic [11:0] ADDR_OVERRUNS = 12'h01C;
  localparam logic [11:0] ADDR_MISMATCHES = 12'h020;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] NONSEQ = 2'd2;

  typedef enum int {ACKNOWLEDGE, STATUS, SNAPSHOT, CONFIGURATION, BUS, TIMEOUT} check_t;

  int   test_case = 1;
  int   seed = 1;
  int   errors = 0;
  int   check_errors [check_t];

  task automatic fail(input check_t check, input string what);
    errors++;
    if (!check_errors.exists(check))
      check_errors[check] = 0;
    check_errors[check]++;
    if (check_errors[check] <= 6)
      $display("ERROR %0t: %s", $time, what);
  endtask

  // CLOCKS
  // clk is held low from power-up until the sequence starts it.
  logic hclk = 1'b0;
  logic clk = 1'b0;

  initial begin
    forever #(HCLK_PS / 2) hclk = !hclk;
  end

  // DEVICE UNDER TEST
  logic        rst_n = 1'b1;        // falls at 1 ps, see SEQUENCE
  logic        scan_mode = 1'b1;    // falls at 2 ps
  logic        rst;
  logic        ack_enable;
  logic        ahb_hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        cfg_new;
  logic        cfg_check;
  logic [2:0]  cfg_period;
  logic [6:0]  cfg_x;
  logic [6:0]  cfg_y;
  logic        cnt_clear;
  logic [31:0] cnt_bits;          // the core model below powers up random
  logic [31:0] cnt_errors;
  logic [31:0] cnt_overruns;
  logic [31:0] cnt_mismatches;
  logic        synced;
  logic        cfg_applied;

  sova_reset_sync u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst(rst),
    .ack_enable(ack_enable)
  );

  sova_csr u_csr (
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
    .cnt_bits(cnt_bits),
    .cnt_errors(cnt_errors),
    .cnt_overruns(cnt_overruns),
    .cnt_mismatches(cnt_mismatches),
    .synced(synced),
    .cfg_applied(cfg_applied)
  );

  // PAIR SOURCE
  // A pair at every fourth clk edge from the fifth edge after rst_n rises, and a frame mark
  // on every twelfth pair from the first.
  logic sending = 1'b0;
  int   edges_released = 0;
  logic pair_valid;
  logic frame_mark;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      edges_released <= 0;
    else
      edges_released <= edges_released + 1;
  end

  assign pair_valid = sending && rst_n && edges_released >= 4 && (edges_released - 4) % 4 == 0;
  assign frame_mark = pair_valid && ((edges_released - 4) / 4) % 12 == 0;

  // CORE MODEL
  // The counters and flags have no initialiser, so they power up random. After the core
  // reset BITS counts pairs, ERRORS twice that, OVERRUNS frame marks and MISMATCHES three
  // times that, so a snapshot taken in one cycle keeps those relations.
  logic frame_pending;

  always @(posedge clk) begin
    if (rst) begin
      cnt_bits <= '0;
      cnt_errors <= '0;
      cnt_overruns <= '0;
      cnt_mismatches <= '0;
      synced <= 1'b0;
      cfg_applied <= 1'b0;
      frame_pending <= 1'b0;
    end else begin
      cnt_bits <= (cnt_clear ? '0 : cnt_bits) + 32'(pair_valid);
      cnt_errors <= (cnt_clear ? '0 : cnt_errors) + 32'(pair_valid) * 2;
      cnt_overruns <= (cnt_clear ? '0 : cnt_overruns) + 32'(frame_mark);
      cnt_mismatches <= (cnt_clear ? '0 : cnt_mismatches) + 32'(frame_mark) * 3;
      synced <= synced | frame_mark;
      cfg_applied <= cfg_applied | (frame_mark & frame_pending);
      frame_pending <= cfg_new | (frame_pending & !frame_mark);
    end
  end

  function automatic int frames_in(input logic [31:0] pairs);
    return (int'(pairs) + 11) / 12;
  endfunction

  // CORE RESET MONITOR
  // The core reset has ended when rst falls with rst_n high. A fall while rst_n is still
  // low is the random power-up value flushing out.
  logic core_released = 1'b0;
  logic core_reset_seen = 1'b0;
  time  core_released_at = 0;

  always @(posedge clk) begin
    if (rst === 1'b1)
      core_reset_seen <= 1'b1;
  end

  always @(negedge rst) begin
    if (rst_n === 1'b1 && core_reset_seen && !core_released) begin
      core_released = 1'b1;
      core_released_at = $time;
    end
  end

  // CONFIGURATIONS TAKEN AFTER THE CORE RESET
  typedef struct packed {
    logic       check;
    logic [2:0] period;
    logic [6:0] x;
    logic [6:0] y;
  } config_t;

  localparam config_t DEFAULTS = '{check: 1'b1, period: 3'd1, x: 7'h7F, y: 7'h7F};
  localparam config_t WRITTEN = '{check: 1'b1, period: 3'd3, x: 7'h05, y: 7'h03};

  config_t taken [$];

  always @(posedge clk) begin
    if (core_released && !rst) begin
      if (cfg_new === 1'b1)
        taken.push_back(config_t'({cfg_check, cfg_period, cfg_x, cfg_y}));
      if (cnt_clear !== 1'b0)
        fail(CONFIGURATION, "cnt_clear after the core reset without a CLEAR write");
    end
  end

  // ACKNOWLEDGES BEFORE THE CORE RESET HAS ENDED
  // The ack synchronisers are checked once ahb_hresetn has cleared them.
  logic hreset_applied = 1'b0;

  always @(posedge hclk) begin
    if (ahb_hresetn === 1'b0)
      hreset_applied <= 1'b1;
  end

  always @(negedge hclk) begin
    if (hreset_applied && !core_released) begin
      if (u_csr.u_cfg_ack_sync.stage !== '0)
        fail(ACKNOWLEDGE, $sformatf("cfg_ack reached u_cfg_ack_sync (%b) before the core reset ended, rst_n %b",
                                    u_csr.u_cfg_ack_sync.stage, rst_n));
      if (u_csr.u_snap_ack_sync.stage !== '0)
        fail(ACKNOWLEDGE, $sformatf("snap_ack reached u_snap_ack_sync (%b) before the core reset ended, rst_n %b",
                                    u_csr.u_snap_ack_sync.stage, rst_n));
    end
    if (hreset_applied && rst_n === 1'b0) begin
      if (u_csr.u_core.cfg_ack !== 1'b0 || u_csr.u_core.snap_ack !== 1'b0)
        fail(ACKNOWLEDGE, $sformatf("cfg_ack %b, snap_ack %b while rst_n is low",
                                    u_csr.u_core.cfg_ack, u_csr.u_core.snap_ack));
    end
  end

  // AHB MASTER
  // One call is one hclk cycle, driven at the falling edge, where the data phase of the
  // previous address phase is checked first.
  logic        last_read = 1'b0;
  logic        last_write = 1'b0;
  logic [31:0] last_wdata = '0;
  logic [31:0] read_data = '0;
  int          reads = 0;

  task automatic bus_cycle(input logic select, input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    if (hreset_applied) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail(BUS, $sformatf("ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      if (last_read) begin
        read_data = ahb_hrdata;
        reads++;
      end else if (ahb_hrdata !== '0) begin
        fail(BUS, $sformatf("ahb_hrdata %08h outside a read data phase", ahb_hrdata));
      end
    end
    ahb_hwdata = last_write ? last_wdata : '0;
    ahb_hsel = select;
    ahb_htrans = select ? NONSEQ : IDLE;
    ahb_hwrite = write;
    ahb_haddr = address;
    last_read = select && !write;
    last_write = select && write;
    last_wdata = data;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bus_cycle(1'b1, 1'b1, address, data);
  endtask

  task automatic idle(input int count = 1);
    repeat (count) bus_cycle(1'b0, 1'b0, '0, '0);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bus_cycle(1'b1, 1'b0, address, '0);
    idle();
    value = read_data;
  endtask

  task automatic expect_register(input check_t check, input logic [11:0] address, input logic [31:0] value,
                                 input logic [31:0] mask = '1);
    logic [31:0] seen;
    read_register(address, seen);
    if ((seen & mask) !== (value & mask))
      fail(check, $sformatf("register %03h reads %08h, expected %08h under mask %08h", address, seen, value, mask));
  endtask

  // poll STATUS until SNAP_BUSY is 0, expecting 0x3 while rst_n is low
  task automatic wait_snapshot(output logic [31:0] status);
    logic in_reset;
    int polls = 0;
    do begin
      in_reset = !rst_n;
      read_register(ADDR_STATUS, status);
      polls++;
      if (in_reset && status !== 32'h0000_0003)
        fail(STATUS, $sformatf("STATUS %08h while rst_n is low, expected 00000003", status));
    end while (status[1] && polls < 400);
    if (status[1])
      fail(TIMEOUT, "SNAP_BUSY never cleared");
  endtask

  task automatic wait_config();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls++;
    end while (status[0] && polls < 400);
    if (status[0])
      fail(TIMEOUT, "CFG_BUSY never cleared");
  endtask

  // CORE CLOCK AND RESET
  // clk starts at a random time and phase, runs 8 cycles with rst_n low, and rst_n then
  // rises at a random point of the cycle.
  logic clock_go = 1'b0;
  time  clock_delay = 0;
  time  release_offset = 1;
  time  clock_started_at = 0;
  time  released_at = 0;

  task automatic run_core();
    wait (clock_go);
    #(clock_delay);
    clock_started_at = $time;
    fork
      forever begin
        #(CLK_PS / 2) clk = 1'b1;
        #(CLK_PS / 2) clk = 1'b0;
      end
    join_none
    repeat (8) @(posedge clk);
    #(release_offset);
    rst_n = 1'b1;
    released_at = $time;
  endtask

  // CASE 1: SNAPSHOT WITH THE CORE IN RESET
  task automatic case_snapshot();
    logic [31:0] status;

    write_register(ADDR_RATE, 32'h0000_0003);
    write_register(ADDR_PUNCT, 32'h0000_0305);
    write_register(ADDR_CTRL, 32'h0000_0001);
    write_register(ADDR_CTRL, 32'h0000_0003);
    idle(2);

    repeat (40) begin
      expect_register(STATUS, ADDR_STATUS, 32'h0000_0003);
      idle(10);
    end

    clock_go = 1'b1;
    wait_snapshot(status);
    if (!core_released)
      fail(SNAPSHOT, "SNAP_BUSY cleared before the core reset ended");
    if (status[3:2] !== 2'b00)
      fail(SNAPSHOT, $sformatf("STATUS %08h as SNAP_BUSY clears, expected SYNCED 0 and CFG_APPLIED 0", status));
    expect_register(SNAPSHOT, ADDR_BITS, '0);
    expect_register(SNAPSHOT, ADDR_ERRORS, '0);
    expect_register(SNAPSHOT, ADDR_OVERRUNS, '0);
    expect_register(SNAPSHOT, ADDR_MISMATCHES, '0);
    expect_register(SNAPSHOT, ADDR_STATUS, 32'h0000_0000, 32'hFFFF_FFFE);

    // the core ends with the last values written
    wait_config();
    idle(4);
    if (taken.size() == 0)
      fail(CONFIGURATION, "no configuration taken after the core reset");
    else if (taken[$] != WRITTEN)
      fail(CONFIGURATION, $sformatf("core ends with %p", taken[$]));
    expect_register(CONFIGURATION, ADDR_RATE, 32'h0000_0003);
    expect_register(CONFIGURATION, ADDR_PUNCT, 32'h0000_0305);
    expect_register(CONFIGURATION, ADDR_CTRL, 32'h0000_0001);
  endtask

  // CASE 2: TRANSFER OF THE DEFAULTS WITH THE CORE IN RESET
  task automatic case_defaults();
    logic [31:0] status;
    logic [31:0] bits_before;
    logic [31:0] bits_after;
    logic [31:0] words [4];

    clock_go = 1'b1;
    wait (rst_n);
    idle(100);

    if (!core_released)
      fail(TIMEOUT, "the core reset never ended");
    if (taken.size() != 1)
      fail(CONFIGURATION, $sformatf("%0d configurations taken after the core reset, expected the defaults once", taken.size()));
    else if (taken[0] != DEFAULTS)
      fail(CONFIGURATION, $sformatf("core took %p after its reset, expected the defaults", taken[0]));
    expect_register(STATUS, ADDR_STATUS, 32'h0000_0000);

    bits_before = cnt_bits;
    write_register(ADDR_CTRL, 32'h0000_0003);
    idle();
    wait_snapshot(status);
    bits_after = cnt_bits;
    if (status[3:2] !== 2'b11)
      fail(SNAPSHOT, $sformatf("STATUS %08h as SNAP_BUSY clears, expected SYNCED 1 and CFG_APPLIED 1", status));
    read_register(ADDR_BITS, words[0]);
    read_register(ADDR_ERRORS, words[1]);
    read_register(ADDR_OVERRUNS, words[2]);
    read_register(ADDR_MISMATCHES, words[3]);
    if (words[0] < bits_before || words[0] > bits_after)
      fail(SNAPSHOT, $sformatf("BITS %0d outside the %0d to %0d counted during the snapshot", words[0], bits_before, bits_after));
    if (words[1] !== words[0] * 2 || words[2] !== 32'(frames_in(words[0])) || words[3] !== 32'(frames_in(words[0]) * 3))
      fail(SNAPSHOT, $sformatf("snapshot %0d %0d %0d %0d does not match one core cycle", words[0], words[1], words[2], words[3]));
    wait_config();
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("case=%d", test_case));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    sending = test_case == 2;
    release_offset = 1 + $urandom() % (CLK_PS - 1);
    if (test_case == 1)
      clock_delay = ($urandom() % 20) * HCLK_PS + $urandom() % HCLK_PS;
    else
      clock_delay = ($urandom() % 44) * HCLK_PS + $urandom() % HCLK_PS;
    fork
      begin
        #2ms;
        $display("FAIL tb_csr_powerup case %0d seed %0d: watchdog", test_case, seed);
        $fatal(1, "watchdog");
      end
      run_core();
    join_none

    // An event simulator applies an asynchronous clear only on its edge, while silicon holds
    // a flop clear for as long as its clear is low. rst_n therefore falls at 1 ps, with
    // scan_mode high so that ack_enable falls with it, and scan_mode falls at 2 ps. Every
    // flop with a clear is then cleared as at power-up, and no clk edge has occurred.
    #1;
    rst_n = 1'b0;
    #1;
    scan_mode = 1'b0;

    // both resets from power-up, with ahb_hresetn low for 3 hclk edges
    if (test_case == 2)
      clock_go = 1'b1;
    repeat (3) @(posedge hclk);
    @(negedge hclk);
    ahb_hresetn = 1'b1;

    if (test_case == 1)
      case_snapshot();
    else
      case_defaults();
    idle(2);

    if (!core_reset_seen || !core_released)
      fail(TIMEOUT, "the core reset was not seen");
    if (errors == 0) begin
      $display("PASS tb_csr_powerup case %0d seed %0d: clk started at %0t, rst_n rose at %0t, core released at %0t, %0d reads",
               test_case, seed, clock_started_at, released_at, core_released_at, reads);
      $finish;
    end else begin
      string checks;
      checks = "";
      foreach (check_errors[check])
        checks = {checks, $sformatf(" %s (%0d)", check.name(), check_errors[check])};
      $display("FAIL tb_csr_powerup case %0d seed %0d: %0d errors in%s, clk started at %0t, rst_n rose at %0t",
               test_case, seed, errors, checks, clock_started_at, released_at);
      $fatal(1, "tb_csr_powerup: %0d errors", errors);
    end
  end

endmodule
