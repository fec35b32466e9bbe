// Constants shared by the sova_dec units.
package sova_pkg;

  // SIZE
  // ACS pairs a stage. The one place where the size is set; the units, the bench, the reference
  // model's timing and the flow read it from here. The units are built for 2 and 4, but the top
  // stops elaboration at any size but 2, the only one that passes every top-level run.
  localparam int NPAIR = 2;

  // PAIR AND STREAM
  localparam int PAIR_W = 11;                    // {frame, erase1, erase0, soft1[3:0], soft0[3:0]}
  localparam int STEPS_PER_ITER = 5;
  localparam int PAIRS_W = STEPS_PER_ITER * PAIR_W;

  // TRELLIS
  localparam int STATES = 64;
  localparam int BUTTERFLIES = 32;
  localparam int METRIC_W = 10;
  localparam int DELTA_W = 6;
  localparam int REL_W = 6;

  // TRACE-BACK
  localparam int TB_BLOCK_ITERS = 10;            // iterations decoded per block
  localparam int TB_DEPTH_ITERS = 19;            // partial paths followed before decoding
  localparam int SURV_ROWS_PER_ITER = 8;
  localparam int SURV_ITERS_PER_BANK = 10;

  // PATH COMPARE
  localparam int SEGMENT = 16;
  localparam int WINDOW = 32;

  // INPUT BUFFER
  // A pair is accepted while fewer than IN_BUFFER_PAIRS wait for array A. The source contract
  // allows SOURCE_BURST pairs beyond the average rate in any window (interface specification,
  // Symbol input).
  localparam int IN_BUFFER_PAIRS = 10;
  localparam int SOURCE_BURST = 2;

  // LATENCY
  localparam int DELAY_STEPS = 180;              // delay line, in steps
  localparam int LATENCY_STEPS = 257;            // bit k leaves after pair k + LATENCY_STEPS
  localparam int RELEASE_CYCLES = 2;             // cycles from that pair's edge to dec_valid

  function automatic int iter_cycles(input int npair);
    return 32 / npair + 4;
  endfunction

endpackage
