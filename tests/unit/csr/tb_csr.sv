// Unit testbench of the register file, its AHB-Lite slave and both handshakes.
`timescale 1ps/1ps

module tb_csr;

  localparam int HCLK_PS = 2500;
  localparam int STABLE_PS = 1250;    // crossing bound in the constraints, one clk period

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_RATE = 12'h008;
  localparam logic [11:0] ADDR_PUNCT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_BITS = 12'h014;
  localparam logic [11:0] ADDR_ERRORS = 12'h018;
  localparam logic [11:0] ADDR_OVERRUNS = 12'h01C;
  localparam logic [11:0] ADDR_MISMATCHES = 12'h020;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;

  localparam logic [2:0] BYTE = 3'd0;
  localparam logic [2:0] HALF = 3'd1;
  localparam logic [2:0] WORD = 3'd2;

  int errors = 0;
  int seed = 1;
  int clk_ps = 1250;
  int phase_ps = 313;

  task automatic fail(input string what);
    errors++;
    if (errors < 40)
      $display("ERROR %0t: %s", $time, what);
  endtask

  // CLOCKS
  logic hclk = 1'b0;
  logic clk = 1'b0;

  initial begin
    forever #(HCLK_PS / 2) hclk = !hclk;
  end

  initial begin
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    #(phase_ps);
    forever #(clk_ps / 2) clk = !clk;
  end

  // DEVICE UNDER TEST
  logic        ahb_hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = WORD;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        rst = 1'b1;
  logic        ack_enable = 1'b0;
  logic        cfg_new;
  logic        cfg_check;
  logic [2:0]  cfg_period;
  logic [6:0]  cfg_x;
  logic [6:0]  cfg_y;
  logic        cnt_clear;
  logic [31:0] cnt_bits;
  logic [31:0] cnt_errors;
  logic [31:0] cnt_overruns;
  logic [31:0] cnt_mismatches;
  logic        synced;
  logic        cfg_applied;

  sova_csr dut (.*);

  // CORE COUNTERS
  // One count drives every counter input, so a snapshot taken from more than one
  // clk cycle breaks the relations checked in check_snapshot.
  logic [31:0] count = '0;
  time         count_seen [logic [31:0]];

  assign cnt_bits = count;
  assign cnt_errors = ~count;
  assign cnt_overruns = {count[15:0], count[31:16]};
  assign cnt_mismatches = count ^ 32'h5A5A_A5A5;
  assign synced = ^count;
  assign cfg_applied = count[1];

  always @(posedge clk) begin
    if (rst || cnt_clear)
      count <= '0;
    else
      count <= count + 32'h0001_0003;
  end

  always @(count) count_seen[count] = $time;

  // CONFIGURATION MODEL
  typedef struct packed {
    logic       check;
    logic [2:0] period;
    logic [6:0] x;
    logic [6:0] y;
  } config_t;

  localparam config_t DEFAULTS = '{check: 1'b1, period: 3'd1, x: 7'h7F, y: 7'h7F};

  logic       model_check;
  logic [2:0] model_period;
  logic [6:0] model_x;
  logic [6:0] model_y;
  config_t    states [$];        // every value the core may be sent, in order
  int         oldest_state = 0;   // the core never goes back past this one
  int         clear_writes = 0;   // CLEAR writes not yet seen as cnt_clear
  int         spare_clears = 0;   // cnt_clear pulses that a reset allows
  int         transfers = 0;
  int         clears = 0;
  logic       snapshot_known = 1'b1;
  logic [31:0] snapshot_words [4] = '{default: '0};    // BITS to MISMATCHES as last read

  function automatic config_t model_config();
    config_t value;
    value.check = model_check;
    value.period = model_period == 3'd0 ? 3'd1 : model_period;
    value.x = model_x;
    value.y = model_y;
    return value;
  endfunction

  function automatic void model_reset();
    model_check = 1'b1;
    model_period = 3'd1;
    model_x = 7'h7F;
    model_y = 7'h7F;
    states.push_back(DEFAULTS);
    clear_writes = 0;
    spare_clears++;
    snapshot_known = 1'b1;
    snapshot_words = '{default: '0};
  endfunction

  function automatic logic [3:0] lanes_of(input logic [11:0] address, input logic [2:0] size);
    if (size == BYTE)
      return 4'b0001 << address[1:0];
    if (size == HALF)
      return address[1] ? 4'b1100 : 4'b0011;
    return 4'b1111;
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [2:0] size, input logic [31:0] data);
    logic [3:0] lanes;
    lanes = lanes_of(address, size);
    case (address[11:2])
      10'd1: begin
        if (lanes[0]) begin
          model_check = data[0];
          if (data[2])
            clear_writes++;
          if (data[1])
            snapshot_known = 1'b0;
        end
        states.push_back(model_config());
      end
      10'd2: begin
        if (lanes[0])
          model_period = data[2:0];
        states.push_back(model_config());
      end
      10'd3: begin
        if (lanes[0])
          model_x = data[6:0];
        if (lanes[1])
          model_y = data[14:8];
        states.push_back(model_config());
      end
      default: ;
    endcase
  endfunction

  // expected word and the bits that can be checked
  function automatic logic [63:0] model_read(input logic [11:0] address);
    case (address[11:2])
      10'd0: return {32'hFFFF_FFFF, 32'h534F_5641};
      10'd1: return {32'hFFFF_FFFF, 31'd0, model_check};
      10'd2: return {32'hFFFF_FFFF, 29'd0, model_period};
      10'd3: return {32'hFFFF_FFFF, 17'd0, model_y, 1'b0, model_x};
      10'd4: return {32'hFFFF_FFF0, 32'd0};
      10'd5: return {{32{snapshot_known}}, snapshot_words[0]};
      10'd6: return {{32{snapshot_known}}, snapshot_words[1]};
      10'd7: return {{32{snapshot_known}}, snapshot_words[2]};
      10'd8: return {{32{snapshot_known}}, snapshot_words[3]};
      default: return {32'hFFFF_FFFF, 32'd0};
    endcase
  endfunction

  // AHB DRIVER
  // Every call is one hclk cycle. The address phase and ahb_hresetn are driven at the
  // falling edge, with ahb_hwdata for the previous address phase, and the response of
  // the previous address phase is checked there first.
  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
  } beat_t;

  beat_t       last_beat = '0;
  logic        last_read = 1'b0;
  logic        last_write = 1'b0;
  logic        last_ready = 1'b1;
  logic [63:0] last_expect = '0;
  logic [31:0] last_rdata;
  int          cycles = 0;
  int          reads_checked = 0;
  int          writes_done = 0;

  task automatic cycle(input beat_t beat, input logic ready = 1'b1, input logic reset = 1'b0);
    logic taken;
    @(negedge hclk);
    cycles++;

    // response to the last address phase
    if (ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout low");
    if (ahb_hresp !== 1'b0)
      fail("ahb_hresp not OKAY");
    last_rdata = ahb_hrdata;
    if (last_read) begin
      reads_checked++;
      if ((ahb_hrdata & last_expect[63:32]) !== (last_expect[31:0] & last_expect[63:32]))
        fail($sformatf("read %03h gave %08h, expected %08h under mask %08h",
                       last_beat.addr, ahb_hrdata, last_expect[31:0], last_expect[63:32]));
    end else if (ahb_hrdata !== 32'd0) begin
      fail($sformatf("ahb_hrdata %08h outside a read data phase", ahb_hrdata));
    end

    // data phase of the last address phase
    ahb_hwdata = last_write ? last_beat.wdata : $urandom();
    ahb_hresetn = !reset;
    if (reset) begin
      model_reset();
    end else if (last_write) begin
      model_write(last_beat.addr, last_beat.size, last_beat.wdata);
      writes_done++;
    end

    // next address phase; a data phase of ours keeps ahb_hready high
    if (last_read || last_write)
      ready = 1'b1;
    ahb_hsel = beat.sel;
    ahb_htrans = beat.trans;
    ahb_hwrite = beat.write;
    ahb_haddr = beat.addr;
    ahb_hsize = beat.size;
    ahb_hready = ready;
    last_ready = ready;
    taken = !reset && ready && beat.sel && beat.trans[1];
    last_read = taken && !beat.write;
    last_write = taken && beat.write;
    last_expect = model_read(beat.addr);
    last_beat = beat;
  endtask

  function automatic beat_t write_beat(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = WORD, input logic [1:0] trans = NONSEQ);
    return '{sel: 1'b1, trans: trans, write: 1'b1, addr: address, size: size, wdata: data};
  endfunction

  function automatic beat_t read_beat(input logic [11:0] address, input logic [1:0] trans = NONSEQ);
    return '{sel: 1'b1, trans: trans, write: 1'b0, addr: address, size: WORD, wdata: '0};
  endfunction

  function automatic beat_t idle_beat();
    return '{sel: 1'b0, trans: IDLE, write: 1'b0, addr: '0, size: WORD, wdata: '0};
  endfunction

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = WORD);
    cycle(write_beat(address, data, size));
  endtask

  task automatic read(input logic [11:0] address);
    cycle(read_beat(address));
  endtask

  task automatic idle(input int count = 1);
    repeat (count) cycle(idle_beat());
  endtask

  // read one register and return its value
  task automatic fetch(input logic [11:0] address, output logic [31:0] value);
    read(address);
    idle();
    value = last_rdata;
  endtask

  // CORE SIDE MONITOR
  config_t core_config;
  logic    core_known = 1'b0;
  time     cfg_new_at;

  always @(posedge clk) begin
    if (cfg_new) begin
      config_t seen;
      int found;
      seen = config_t'({cfg_check, cfg_period, cfg_x, cfg_y});
      found = -1;
      for (int index = oldest_state; index < states.size(); index++) begin
        if (states[index] == seen) begin
          found = index;
          break;
        end
      end
      if (found < 0)
        fail($sformatf("core took %p, which was never written or is older than state %0d", seen, oldest_state));
      else
        oldest_state = found;
      core_config = seen;
      core_known = 1'b1;
      transfers++;
      cfg_new_at = $time;
      if (cnt_clear) begin
        clears++;
        if (clear_writes > 0)
          clear_writes = 0;
        else if (spare_clears > 0)
          spare_clears--;
        else
          fail("cnt_clear without a CLEAR write");
      end
    end else begin
      if (cnt_clear)
        fail("cnt_clear without cfg_new");
      if (core_known && core_config != config_t'({cfg_check, cfg_period, cfg_x, cfg_y}))
        fail("core configuration changed without cfg_new");
    end
  end

  // HELD DATA STABILITY
  // Held data must not change within one clk period before the other side captures it.
  time cfg_hold_changed_at = 0;
  time snap_hold_changed_at = 0;
  int  snapshot_takes = 0;

  always @(dut.cfg_hold_check or dut.cfg_hold_period or dut.cfg_hold_x or dut.cfg_hold_y or dut.cfg_hold_clear)
    cfg_hold_changed_at = $time;

  always @(dut.snap_hold_bits or dut.snap_hold_errors or dut.snap_hold_overruns or dut.snap_hold_mismatches
           or dut.snap_hold_synced or dut.snap_hold_applied)
    snap_hold_changed_at = $time;

  always @(posedge clk) begin
    if (dut.u_core.cfg_capture && $time - cfg_hold_changed_at < STABLE_PS)
      fail($sformatf("configuration captured %0d ps after its held value changed", $time - cfg_hold_changed_at));
  end

  always @(posedge hclk) begin
    if (dut.snap_take) begin
      snapshot_takes++;
      if ($time - snap_hold_changed_at < STABLE_PS)
        fail($sformatf("snapshot taken %0d ps after its held value changed", $time - snap_hold_changed_at));
    end
  end

  // LATENCY MONITORS
  time config_write_at = 0;
  time cfg_new_rose_at = 0;
  time cfg_busy_fell_at = 0;
  time snap_write_at = 0;
  time snap_taken_at = 0;

  always @(posedge hclk) begin
    if (dut.config_write)
      config_write_at = $time;
    if (dut.snap_write && !dut.snap_busy)
      snap_write_at = $time;
    if (dut.snap_take)
      snap_taken_at = $time;
  end

  always @(negedge dut.cfg_busy) cfg_busy_fell_at = $time;
  always @(posedge cfg_new) cfg_new_rose_at = $time;

  // COMMON TASKS
  // ack_enable follows the reset synchroniser: it falls with rst_n, two edges before rst
  // rises, and rises one edge before rst falls.
  task automatic core_reset(input int length);
    @(posedge clk);
    #1;
    ack_enable = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    rst = 1'b1;
    repeat (length - 1) @(posedge clk);
    #1;
    ack_enable = 1'b1;
    @(posedge clk);
    #1;
    rst = 1'b0;
  endtask

  // wait until both handshakes are idle on both sides
  task automatic settle();
    int waited = 0;
    idle(2);    // the last data phase ends
    do begin
      idle();
      waited++;
    end while ((dut.cfg_busy || dut.cfg_pending || dut.cfg_req || dut.cfg_ack_seen || dut.u_core.cfg_ack
                || dut.snap_busy || dut.snap_ack_seen || dut.u_core.snap_ack || !dut.settled) && waited < 200);
    if (waited >= 200)
      fail("handshakes never went idle");
    idle(2);
  endtask

  task automatic expect_core(input config_t value, input string when);
    if (!core_known || core_config != value)
      fail($sformatf("core holds %p %s, expected %p", core_config, when, value));
  endtask

  task automatic expect_status(input logic [3:0] value, input logic [3:0] mask, input string when);
    logic [31:0] status;
    fetch(ADDR_STATUS, status);
    if ((status[3:0] & mask) !== (value & mask) || status[31:4] !== '0)
      fail($sformatf("STATUS %08h %s", status, when));
  endtask

  // a snapshot is coherent and lies between the request and its end
  task automatic check_snapshot(input time requested, input time finished, input string when);
    logic [31:0] bits;
    logic [31:0] errors_read;
    logic [31:0] overruns;
    logic [31:0] mismatches;
    logic [31:0] status;
    fetch(ADDR_BITS, bits);
    fetch(ADDR_ERRORS, errors_read);
    fetch(ADDR_OVERRUNS, overruns);
    fetch(ADDR_MISMATCHES, mismatches);
    fetch(ADDR_STATUS, status);
    if (errors_read !== ~bits || overruns !== {bits[15:0], bits[31:16]} || mismatches !== (bits ^ 32'h5A5A_A5A5)
        || status[2] !== ^bits || status[3] !== bits[1])
      fail($sformatf("snapshot %s is torn: %08h %08h %08h %08h status %08h", when, bits, errors_read, overruns, mismatches, status));
    if (!count_seen.exists(bits))
      fail($sformatf("snapshot %s holds %08h, never counted", when, bits));
    else if (count_seen[bits] < requested - STABLE_PS || count_seen[bits] > finished)
      fail($sformatf("snapshot %s holds the count of %0t, outside %0t to %0t", when, count_seen[bits], requested, finished));
    snapshot_known = 1'b1;
    snapshot_words = '{bits, errors_read, overruns, mismatches};
  endtask

  function automatic beat_t random_beat(input logic allow_snap);
    beat_t beat;
    int pick;
    pick = $urandom() % 100;
    beat.sel = pick < 85;
    beat.trans = pick < 10 ? IDLE : pick < 18 ? BUSY : pick < 60 ? NONSEQ : SEQ;
    beat.write = 1'($urandom());
    pick = $urandom() % 100;
    if (pick < 80)
      beat.addr = 12'(($urandom() % 9) * 4);
    else if (pick < 90)
      beat.addr = 12'h024 + 12'(($urandom() % 8) * 4);
    else
      beat.addr = 12'($urandom()) & 12'hFFC;
    beat.size = 3'($urandom() % 3);
    beat.addr[1:0] = beat.size == BYTE ? 2'($urandom()) : beat.size == HALF ? {1'($urandom()), 1'b0} : 2'b00;
    beat.wdata = $urandom();
    if (!allow_snap)
      beat.wdata[1] = 1'b0;
    if (($urandom() % 4) != 0)
      beat.wdata[2] = 1'b0;
    return beat;
  endfunction

  // random traffic; a low ahb_hready holds the address phase, as a master must
  task automatic random_traffic(input int length, input logic allow_snap, input int reset_every = 0);
    beat_t beat;
    logic ready;
    beat = random_beat(allow_snap);
    for (int index = 0; index < length; index++) begin
      ready = ($urandom() % 5) != 0;
      if (reset_every > 0 && ($urandom() % reset_every) == 0) begin
        repeat (1 + $urandom() % 3)
          cycle(random_beat(allow_snap), 1'b1, 1'b1);
        cycle(random_beat(allow_snap));    // taken in the first cycle after the reset
      end
      cycle(beat, ready);
      if (last_ready)
        beat = random_beat(allow_snap);
    end
  endtask

  // TESTS
  task automatic test_reset_values();
    logic [31:0] value;
    settle();
    expect_core(DEFAULTS, "after both resets");
    read(ADDR_ID);
    read(ADDR_CTRL);
    read(ADDR_RATE);
    read(ADDR_PUNCT);
    read(ADDR_STATUS);
    read(ADDR_BITS);
    read(ADDR_ERRORS);
    read(ADDR_OVERRUNS);
    read(ADDR_MISMATCHES);
    idle();
    fetch(ADDR_STATUS, value);
    if (value !== 32'd0)
      fail($sformatf("STATUS %08h after reset", value));
  endtask

  task automatic test_idle_busy();
    beat_t beat;
    // IDLE and BUSY with a write of ours in every other field
    beat = write_beat(ADDR_RATE, 32'h5, WORD, IDLE);
    cycle(beat);
    beat.trans = BUSY;
    cycle(beat);
    beat.trans = NONSEQ;
    beat.sel = 1'b0;
    cycle(beat);
    beat.trans = SEQ;
    cycle(beat);
    read(ADDR_RATE);
    idle();
    if (model_period !== 3'd1)
      fail("model moved on IDLE or BUSY");
    if (dut.cfg_busy)
      fail("IDLE or BUSY started a transfer");
  endtask

  task automatic test_back_to_back();
    write(ADDR_RATE, 32'h3);
    cycle(write_beat(ADDR_PUNCT, 32'h0000_3A45, WORD, SEQ));
    cycle(write_beat(ADDR_CTRL, 32'h0, WORD, SEQ));
    cycle(read_beat(ADDR_RATE));
    cycle(read_beat(ADDR_PUNCT, SEQ));
    cycle(read_beat(ADDR_CTRL, SEQ));
    cycle(read_beat(ADDR_ID, SEQ));
    cycle(write_beat(ADDR_RATE, 32'h7));
    cycle(read_beat(ADDR_PUNCT));
    cycle(write_beat(ADDR_PUNCT, 32'h0000_1122));
    cycle(read_beat(ADDR_RATE));
    idle();
  endtask

  task automatic test_read_after_write();
    // same register, every size and lane
    write(ADDR_PUNCT, 32'h0000_7F7F);
    cycle(write_beat(ADDR_PUNCT, 32'h0000_2A00, HALF));
    cycle(read_beat(ADDR_PUNCT));
    cycle(write_beat(ADDR_PUNCT + 12'd1, 32'h0000_1500, BYTE));
    cycle(read_beat(ADDR_PUNCT));
    cycle(write_beat(ADDR_PUNCT, 32'h0000_0033, BYTE));
    cycle(read_beat(ADDR_PUNCT));
    cycle(write_beat(ADDR_PUNCT + 12'd2, 32'hFFFF_FFFF, HALF));
    cycle(read_beat(ADDR_PUNCT));
    cycle(write_beat(ADDR_RATE, 32'h0000_0006));
    cycle(read_beat(ADDR_RATE));
    cycle(write_beat(ADDR_RATE + 12'd3, 32'h0500_0000, BYTE));
    cycle(read_beat(ADDR_RATE));
    cycle(write_beat(ADDR_CTRL, 32'h0000_0000));
    cycle(read_beat(ADDR_CTRL));
    cycle(write_beat(ADDR_CTRL, 32'hFFFF_FFF9));
    cycle(read_beat(ADDR_CTRL));

    // different register
    cycle(write_beat(ADDR_RATE, 32'h0000_0002));
    cycle(read_beat(ADDR_PUNCT));
    cycle(write_beat(ADDR_PUNCT, 32'h0000_0102));
    cycle(read_beat(ADDR_RATE));
    cycle(write_beat(ADDR_ID, 32'h0));
    cycle(read_beat(ADDR_ID));
    idle();
  endtask

  task automatic test_sub_word();
    write(ADDR_PUNCT, 32'h0);
    write(ADDR_PUNCT + 12'd0, 32'hFFFF_FF55, BYTE);
    write(ADDR_PUNCT + 12'd1, 32'hFFFF_66FF, BYTE);
    write(ADDR_PUNCT + 12'd2, 32'h77FF_FFFF, BYTE);
    write(ADDR_PUNCT + 12'd3, 32'h88FF_FFFF, BYTE);
    read(ADDR_PUNCT);
    write(ADDR_PUNCT + 12'd2, 32'h1234_5678, HALF);
    read(ADDR_PUNCT);
    write(ADDR_PUNCT, 32'h1234_0A0B, HALF);
    read(ADDR_PUNCT);
    write(ADDR_RATE + 12'd1, 32'h0000_0700, BYTE);
    read(ADDR_RATE);
    write(ADDR_RATE, 32'h0000_0004, BYTE);
    read(ADDR_RATE);
    idle();
    if (model_x !== 7'h0B || model_y !== 7'h0A || model_period !== 3'd4)
      fail("sub-word writes left the wrong model");
  endtask

  task automatic test_hready_low();
    beat_t beat;
    beat = write_beat(ADDR_RATE, 32'h5);
    idle();
    cycle(beat, 1'b0);
    cycle(beat, 1'b0);
    cycle(beat, 1'b1);
    beat = read_beat(ADDR_RATE);
    cycle(beat, 1'b1);
    beat = read_beat(ADDR_PUNCT);
    cycle(idle_beat());
    cycle(beat, 1'b0);
    cycle(beat, 1'b0);
    cycle(beat, 1'b1);
    idle();
  endtask

  task automatic test_unmapped();
    logic [11:0] addresses [8] = '{12'h024, 12'h028, 12'h03C, 12'h040, 12'h104, 12'h108, 12'h800, 12'hFFC};
    foreach (addresses[index]) begin
      write(addresses[index], 32'hFFFF_FFFF);
      read(addresses[index]);
    end
    write(ADDR_STATUS, 32'hFFFF_FFFF);
    write(ADDR_BITS, 32'hFFFF_FFFF);
    write(ADDR_ID, 32'h0);
    read(ADDR_ID);
    read(ADDR_CTRL);
    read(ADDR_RATE);
    read(ADDR_PUNCT);
    read(ADDR_BITS);
    idle();
  endtask

  // one write, timed from the end of its data phase to cfg_new and to CFG_BUSY clear
  task automatic test_transfer();
    settle();
    write(ADDR_PUNCT, 32'h0000_2B4C);
    idle();
    expect_status(4'b0001, 4'b0011, "right after a write");
    settle();
    expect_core(model_config(), "after a write");
    expect_status(4'b0000, 4'b0011, "after a transfer");
    $display("FIGURE cfg_new_ps %0d (%0d clk cycles)", cfg_new_rose_at - config_write_at,
             (cfg_new_rose_at - config_write_at) / clk_ps);
    $display("FIGURE cfg_busy_ps %0d (%0d hclk cycles)", cfg_busy_fell_at - config_write_at,
             (cfg_busy_fell_at - config_write_at) / HCLK_PS);
  endtask

  task automatic test_queued();
    int count_before;
    settle();
    count_before = transfers;
    write(ADDR_RATE, 32'h5);
    while (!dut.cfg_req)
      idle();
    write(ADDR_PUNCT, 32'h0000_0911);
    write(ADDR_CTRL, 32'h0000_0004);
    idle();
    expect_status(4'b0001, 4'b0001, "with a second transfer queued");
    settle();
    if (transfers - count_before != 2)
      fail($sformatf("%0d transfers for a write and a queued pair", transfers - count_before));
    expect_core(model_config(), "after the queued transfer");
    if (clear_writes != 0)
      fail("CLEAR of the queued write never reached the core");
    expect_status(4'b0000, 4'b0011, "after the queued transfer");
  endtask

  task automatic test_clear();
    int count_before;
    settle();
    count_before = clears;
    repeat (40) @(posedge clk);
    write(ADDR_CTRL, 32'h0000_0005);
    settle();
    if (clears - count_before != 1)
      fail("CLEAR did not give one cnt_clear");
    settle();
    write(ADDR_CTRL, 32'h0000_0001);
    settle();
    if (clears - count_before != 1)
      fail("cnt_clear without CLEAR");
  endtask

  task automatic test_snapshot();
    time requested;
    int takes;
    settle();
    repeat (30) @(posedge clk);
    takes = snapshot_takes;
    write(ADDR_CTRL, 32'h0000_0003);
    requested = $time + HCLK_PS / 2;
    write(ADDR_CTRL, 32'h0000_0003);    // ignored, the first is busy
    idle();
    expect_status(4'b0010, 4'b0010, "right after SNAP");
    while (dut.snap_busy)
      idle();
    check_snapshot(requested, $time, "after SNAP");
    settle();
    if (snapshot_takes - takes != 1)
      fail("SNAP while busy was not ignored");
    $display("FIGURE snap_busy_ps %0d (%0d hclk cycles)", snap_taken_at - snap_write_at,
             (snap_taken_at - snap_write_at) / HCLK_PS);
  endtask

  // core reset at every offset within a configuration transfer
  task automatic test_core_reset_in_transfer();
    for (int offset = 0; offset < 24; offset++) begin
      settle();
      write(ADDR_PUNCT, {17'd0, 7'(offset * 5 + 3), 1'b0, 7'(offset * 11 + 1)});
      write(ADDR_CTRL, {29'd0, 1'b1, 1'b0, 1'(offset)});
      fork
        begin
          repeat (offset) @(posedge clk);
          spare_clears++;
          core_reset(5 + offset % 4);
        end
        idle(30);
      join
      settle();
      expect_core(model_config(), $sformatf("after a core reset at offset %0d", offset));
      spare_clears = 0;
    end
  endtask

  // core reset at every offset within a snapshot
  task automatic test_core_reset_in_snapshot();
    time requested;
    for (int offset = 0; offset < 24; offset++) begin
      settle();
      repeat (20) @(posedge clk);
      write(ADDR_CTRL, 32'h0000_0003);
      requested = $time + HCLK_PS / 2;
      fork
        begin
          repeat (offset) @(posedge clk);
          core_reset(5 + offset % 3);
        end
        idle(30);
      join
      settle();
      check_snapshot(requested, $time, $sformatf("with a core reset at offset %0d", offset));
    end
  endtask

  // AHB reset at every offset within a configuration transfer, and a write right after
  task automatic test_ahb_reset_in_transfer();
    for (int offset = 0; offset < 16; offset++) begin
      settle();
      write(ADDR_PUNCT, {17'd0, 7'(offset * 7 + 2), 1'b0, 7'(offset * 3 + 5)});
      write(ADDR_RATE, 32'(offset % 8));
      idle(offset);
      repeat (1 + offset % 3)
        cycle(random_beat(1'b0), 1'b1, 1'b1);
      if (offset % 2 == 0) begin
        write(ADDR_RATE, 32'h6);
        read(ADDR_RATE);
      end else begin
        read(ADDR_PUNCT);
      end
      idle();
      settle();
      expect_core(model_config(), $sformatf("after an AHB reset at offset %0d", offset));
      spare_clears = 0;
    end
  endtask

  // AHB reset at every offset within a snapshot, and SNAP in the first cycle after it
  task automatic test_ahb_reset_in_snapshot();
    time requested;
    for (int offset = 0; offset < 16; offset++) begin
      settle();
      write(ADDR_CTRL, 32'h0000_0003);
      idle(offset);
      repeat (1 + offset % 2)
        cycle(idle_beat(), 1'b1, 1'b1);
      if (offset % 4 == 0) begin
        read(ADDR_BITS);
        read(ADDR_STATUS);
        idle();
        settle();
        read(ADDR_BITS);
        read(ADDR_MISMATCHES);
        repeat (10) @(posedge clk);
      end
      write(ADDR_CTRL, 32'h0000_0003);
      requested = $time + HCLK_PS / 2;
      settle();
      check_snapshot(requested, $time, $sformatf("after an AHB reset at offset %0d", offset));
    end
  endtask

  // software polls STATUS and sends the next SNAP as soon as SNAP_BUSY reads 0
  task automatic test_snapshot_polled();
    time requested;
    logic [31:0] status;
    settle();
    for (int round = 0; round < 12; round++) begin
      write(ADDR_CTRL, 32'h0000_0003);
      idle();    // a read in the write's data phase still shows the old SNAP_BUSY
      do
        fetch(ADDR_STATUS, status);
      while (status[1]);
      write(ADDR_CTRL, 32'h0000_0003);
      requested = $time + HCLK_PS / 2;
      idle();
      do
        fetch(ADDR_STATUS, status);
      while (status[1]);
      check_snapshot(requested, $time, $sformatf("polled round %0d", round));
    end
    settle();
  endtask

  task automatic test_random();
    random_traffic(3000, 1'b0);
    settle();
    expect_core(model_config(), "after random traffic");
    if (clear_writes != 0)
      fail("a CLEAR of the random traffic never reached the core");
    random_traffic(2000, 1'b1);
    settle();
    snapshot_known = 1'b0;
    expect_core(model_config(), "after random traffic with snapshots");
    random_traffic(3000, 1'b0, 60);
    settle();
    expect_core(model_config(), "after random traffic with AHB resets");
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fork
      begin
        #20ms;
        $fatal(1, "watchdog");
      end
    join_none

    states.push_back(DEFAULTS);
    model_check = 1'b1;
    model_period = 3'd1;
    model_x = 7'h7F;
    model_y = 7'h7F;
    cycle(idle_beat(), 1'b1, 1'b1);
    cycle(idle_beat(), 1'b1, 1'b1);
    core_reset(6);
    spare_clears = 0;

    test_reset_values();
    test_idle_busy();
    test_back_to_back();
    test_read_after_write();
    test_sub_word();
    test_hready_low();
    test_unmapped();
    test_transfer();
    test_queued();
    test_clear();
    test_snapshot();
    test_snapshot_polled();
    test_core_reset_in_transfer();
    test_core_reset_in_snapshot();
    test_ahb_reset_in_transfer();
    test_ahb_reset_in_snapshot();
    test_random();

    $display("tb_csr: %0d cycles, %0d reads checked, %0d writes, %0d transfers, %0d clears, %0d snapshots",
             cycles, reads_checked, writes_done, transfers, clears, snapshot_takes);
    if (errors != 0)
      $fatal(1, "tb_csr: %0d errors", errors);
    $display("PASS tb_csr");
    $finish;
  end

endmodule
