// Soft-output Viterbi decoder, K = 7, generators 171 and 133, top level.
module sova_dec #(
  parameter int NPAIR = sova_pkg::NPAIR
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        sym_valid,
  input  logic [3:0]  sym_soft0,
  input  logic [3:0]  sym_soft1,
  input  logic        sym_erase0,
  input  logic        sym_erase1,
  input  logic        sym_frame,
  output logic        dec_valid,
  output logic        dec_bit,
  output logic [5:0]  dec_rel,
  output logic        dec_frame,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // SIZE CHECK
  // Only NPAIR = 2 has passed every top-level run, so elaboration stops at any other size.
  // An elaboration $fatal is only a warning in Verilator, which -Wno-fatal lets through, so the
  // simulation also stops at time 0.
  if (NPAIR != 2) begin : size_check
    localparam string REASON = "sova_dec is verified at NPAIR = 2 only. At NPAIR = 4 the overrun run of the top-level testbench fails the ML bit order check in sova_pcu.";

    $fatal(1, REASON);

    initial $fatal(1, REASON);
  end

  // CORE RESET
  logic rst;
  logic ack_enable;    // clears the handshake acknowledges

  sova_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst),
    .ack_enable(ack_enable)
  );

  // Scan insertion rewires scan_out and reads scan_in.
  assign scan_out = '0;

  // REGISTERS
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

  sova_csr u_csr (
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .clk            (clk),
    .rst            (rst),
    .ack_enable     (ack_enable),
    .cfg_new        (cfg_new),
    .cfg_check      (cfg_check),
    .cfg_period     (cfg_period),
    .cfg_x          (cfg_x),
    .cfg_y          (cfg_y),
    .cnt_clear      (cnt_clear),
    .cnt_bits       (cnt_bits),
    .cnt_errors     (cnt_errors),
    .cnt_overruns   (cnt_overruns),
    .cnt_mismatches (cnt_mismatches),
    .synced         (synced),
    .cfg_applied    (cfg_applied)
  );

  // SYMBOL INPUT
  logic        pair_acc;
  logic [10:0] pair_data;
  logic        ovr;
  logic        mis;
  logic        a_run;
  logic        a_start;
  logic [54:0] a_pairs;

  sova_in #(.NPAIR(NPAIR)) u_in (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .sym_valid   (sym_valid),
    .sym_soft0   (sym_soft0),
    .sym_soft1   (sym_soft1),
    .sym_erase0  (sym_erase0),
    .sym_erase1  (sym_erase1),
    .sym_frame   (sym_frame),
    .cfg_new     (cfg_new),
    .cfg_check   (cfg_check),
    .cfg_period  (cfg_period),
    .cfg_x       (cfg_x),
    .cfg_y       (cfg_y),
    .pair_acc    (pair_acc),
    .pair_data   (pair_data),
    .ovr         (ovr),
    .mis         (mis),
    .synced      (synced),
    .cfg_applied (cfg_applied),
    .a_run       (a_run),
    .a_start     (a_start),
    .a_pairs     (a_pairs)
  );

  // ARRAY A
  // fresh marks the cycles that follow a clocked edge of the array, so its outputs count once.
  logic                  acs_a_enable;
  logic                  acs_a_clk;
  logic                  acs_a_fresh;
  logic                  surv_we;
  logic [2:0]            surv_row;
  logic [39:0]           surv_data;
  logic                  best_valid;
  logic [5:0]            best_state;

  assign acs_a_enable = a_run | rst;

  sova_clock_gate u_cg_acs_a (
    .clk     (clk),
    .en      (acs_a_enable),
    .test_en (scan_en),
    .gclk    (acs_a_clk)
  );

  always_ff @(posedge clk) begin
    acs_a_fresh <= acs_a_enable;
  end

  sova_acs_array #(.NPAIR(NPAIR)) u_acs_a (
    .clk        (acs_a_clk),
    .rst        (rst),
    .fresh      (acs_a_fresh),
    .start      (a_start),
    .pairs      (a_pairs),
    .st_valid   (),
    .st_bfly    (),
    .st_dec     (),
    .st_delta   (),
    .surv_we    (surv_we),
    .surv_row   (surv_row),
    .surv_data  (surv_data),
    .best_valid (best_valid),
    .best_state (best_state)
  );

  // TRACE-BACK
  logic ml_valid;
  logic ml_bit;

  sova_tbu #(.NPAIR(NPAIR)) u_tbu (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .surv_we    (surv_we),
    .surv_row   (surv_row),
    .surv_data  (surv_data),
    .best_valid (best_valid),
    .best_state (best_state),
    .ml_valid   (ml_valid),
    .ml_bit     (ml_bit)
  );

  // DELAY LINE
  logic        b_run;
  logic        b_start;
  logic [54:0] b_pairs;

  sova_dly #(.NPAIR(NPAIR)) u_dly (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .pair_acc  (pair_acc),
    .pair_data (pair_data),
    .b_run     (b_run),
    .b_start   (b_start),
    .b_pairs   (b_pairs)
  );

  // ARRAY B
  logic                    acs_b_enable;
  logic                    acs_b_clk;
  logic                    acs_b_fresh;
  logic [4:0]              b_st_valid;
  logic [5*NPAIR*5-1:0]    b_st_bfly;
  logic [5*NPAIR*2-1:0]    b_st_dec;
  logic [5*NPAIR*12-1:0]   b_st_delta;

  assign acs_b_enable = b_run | rst;

  sova_clock_gate u_cg_acs_b (
    .clk     (clk),
    .en      (acs_b_enable),
    .test_en (scan_en),
    .gclk    (acs_b_clk)
  );

  always_ff @(posedge clk) begin
    acs_b_fresh <= acs_b_enable;
  end

  sova_acs_array #(.NPAIR(NPAIR)) u_acs_b (
    .clk        (acs_b_clk),
    .rst        (rst),
    .fresh      (acs_b_fresh),
    .start      (b_start),
    .pairs      (b_pairs),
    .st_valid   (b_st_valid),
    .st_bfly    (b_st_bfly),
    .st_dec     (b_st_dec),
    .st_delta   (b_st_delta),
    .surv_we    (),
    .surv_row   (),
    .surv_data  (),
    .best_valid (),
    .best_state ()
  );

  // PATH COMPARE AND RELEASE
  logic        pcu_clk;
  logic        flags_valid;
  logic [24:0] flags;
  logic        res_valid;
  logic [2:0]  res_pair;
  logic [1:0]  res_bit;
  logic [11:0] res_rel;

  sova_pcu #(.NPAIR(NPAIR)) u_pcu (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .b_st_valid  (b_st_valid),
    .b_st_bfly   (b_st_bfly),
    .b_st_dec    (b_st_dec),
    .b_st_delta  (b_st_delta),
    .b_start     (b_start),
    .b_pairs     (b_pairs),
    .ml_valid    (ml_valid),
    .ml_bit      (ml_bit),
    .gclk        (pcu_clk),
    .flags_valid (flags_valid),
    .flags       (flags),
    .res_valid   (res_valid),
    .res_pair    (res_pair),
    .res_bit     (res_bit),
    .res_rel     (res_rel)
  );

  logic       rel_valid;
  logic       rel_check;
  logic       rel_bit;
  logic [5:0] rel_state;
  logic [1:0] rel_hard;
  logic [1:0] rel_erase;

  sova_rmu #(.NPAIR(NPAIR)) u_rmu (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .pair_acc    (pair_acc),
    .gclk        (pcu_clk),
    .flags_valid (flags_valid),
    .flags       (flags),
    .res_valid   (res_valid),
    .res_pair    (res_pair),
    .res_bit     (res_bit),
    .res_rel     (res_rel),
    .dec_valid   (dec_valid),
    .dec_bit     (dec_bit),
    .dec_rel     (dec_rel),
    .dec_frame   (dec_frame),
    .rel_valid   (rel_valid),
    .rel_check   (rel_check),
    .rel_bit     (rel_bit),
    .rel_state   (rel_state),
    .rel_hard    (rel_hard),
    .rel_erase   (rel_erase)
  );

  // MONITOR
  sova_mon u_mon (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ovr            (ovr),
    .mis            (mis),
    .cnt_clear      (cnt_clear),
    .rel_valid      (rel_valid),
    .rel_check      (rel_check),
    .rel_bit        (rel_bit),
    .rel_state      (rel_state),
    .rel_hard       (rel_hard),
    .rel_erase      (rel_erase),
    .cnt_bits       (cnt_bits),
    .cnt_errors     (cnt_errors),
    .cnt_overruns   (cnt_overruns),
    .cnt_mismatches (cnt_mismatches)
  );

endmodule
