// Top of the GEMM unit: eight tiles, the core datapath, control and the SRAM macros.
module gemm_unit
  import gemm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         pclk,
  input  logic                         presetn,

  // ACTIVATIONS
  input  logic                         act_in_valid,
  output logic                         act_in_ready,
  input  logic [ACT_BEAT_WIDTH-1:0]    act_in_data,

  // WEIGHTS
  input  logic                         wgt_in_valid,
  output logic                         wgt_in_ready,
  input  logic [WGT_BEAT_WIDTH-1:0]    wgt_in_data,

  // RESULTS
  output logic                         res_out_valid,
  input  logic                         res_out_ready,
  output logic [SRAM_WIDTH-1:0]        res_out_data,

  // APB
  input  logic                         apb_psel,
  input  logic                         apb_penable,
  input  logic                         apb_pwrite,
  input  logic [11:0]                  apb_paddr,
  input  logic [31:0]                  apb_pwdata,
  output logic [31:0]                  apb_prdata,
  output logic                         apb_pready,
  output logic                         apb_pslverr,
  output logic                         done,

  // TEST
  input  logic                         scan_en,
  input  logic                         test_mode,
  // Chains 8 and 9 are stitched after placement, so their inputs are open in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]                   scan_out
);

  // CONTROL
  logic                          core_rst_n;
  logic                          job_start;
  logic [ROW_COUNT_WIDTH-1:0]    job_rows;
  logic [BLOCK_COUNT_WIDTH-1:0]  job_blocks;
  logic                          job_act_fmt;
  logic                          job_wgt_fmt;
  logic                          job_slot_free;
  logic                          job_active;
  logic                          job_end;
  logic                          job_nan;
  logic                          selftest_active;
  logic                          bist_on;
  logic                          bist_ce;
  logic                          bist_we;
  logic [SRAM_ADDR_WIDTH-1:0]    bist_addr;
  logic                          bist_wdata;
  logic [6:0]                    bist_select;
  logic                          bist_check;
  logic                          bist_expect;
  logic                          bist_clear;
  logic [19:0]                   bist_fail;

  gemm_control u_control (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .done            (done),
    .job_start       (job_start),
    .job_rows        (job_rows),
    .job_blocks      (job_blocks),
    .job_act_fmt     (job_act_fmt),
    .job_wgt_fmt     (job_wgt_fmt),
    .job_slot_free   (job_slot_free),
    .job_active      (job_active),
    .job_end         (job_end),
    .job_nan         (job_nan),
    .selftest_active (selftest_active),
    .bist_on         (bist_on),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_select     (bist_select),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

  // SOUTH AND NORTH HANDSHAKES
  // The ready and valid outputs fall with rst_n itself, before the first edge of the reset.
  logic                          act_ready;
  logic                          wgt_ready;
  logic                          res_valid;

  assign act_in_ready = act_ready & core_rst_n;
  assign wgt_in_ready = wgt_ready & core_rst_n;
  assign res_out_valid = res_valid & core_rst_n;

  // SEQUENCER
  logic                          act_fire;
  logic                          act_fill_bank;
  logic [SRAM_ADDR_WIDTH-1:0]    act_fill_addr;
  logic                          wgt_fire;
  logic                          wgt_fill_bank;
  logic [4:0]                    wgt_fill_addr;
  logic                          load_start;
  logic                          load_bank;
  logic                          load_format;
  logic                          load_bank_free;
  logic                          load_done;
  logic [GROUP_EXP_WIDTH-1:0]    load_weight_max;
  logic                          load_nan;
  logic                          issue_valid;
  logic [ROW_INDEX_WIDTH-1:0]    issue_row;
  logic                          issue_bank;
  logic                          issue_swap;
  logic                          issue_first;
  logic [GROUP_EXP_WIDTH-1:0]    issue_weight_max;
  logic                          issue_slot;
  logic                          issue_format;
  logic                          feed_nan;
  logic                          feed_nan_slot;
  logic                          drain_start;
  logic [ROW_INDEX_WIDTH-1:0]    drain_last_row;
  logic                          drain_busy;
  logic                          drain_reading;
  logic                          drain_last_taken;

  gemm_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .job_start        (job_start),
    .job_rows         (job_rows),
    .job_blocks       (job_blocks),
    .job_act_fmt      (job_act_fmt),
    .job_wgt_fmt      (job_wgt_fmt),
    .job_slot_free    (job_slot_free),
    .job_active       (job_active),
    .job_end          (job_end),
    .job_nan          (job_nan),
    .selftest_active  (selftest_active),
    .act_in_valid     (act_in_valid),
    .act_ready        (act_ready),
    .act_fire         (act_fire),
    .act_fill_bank    (act_fill_bank),
    .act_fill_addr    (act_fill_addr),
    .wgt_in_valid     (wgt_in_valid),
    .wgt_ready        (wgt_ready),
    .wgt_fire         (wgt_fire),
    .wgt_fill_bank    (wgt_fill_bank),
    .wgt_fill_addr    (wgt_fill_addr),
    .load_start       (load_start),
    .load_bank        (load_bank),
    .load_format      (load_format),
    .load_bank_free   (load_bank_free),
    .load_done        (load_done),
    .load_weight_max  (load_weight_max),
    .load_nan         (load_nan),
    .issue_valid      (issue_valid),
    .issue_row        (issue_row),
    .issue_bank       (issue_bank),
    .issue_swap       (issue_swap),
    .issue_first      (issue_first),
    .issue_weight_max (issue_weight_max),
    .issue_slot       (issue_slot),
    .issue_format     (issue_format),
    .feed_nan         (feed_nan),
    .feed_nan_slot    (feed_nan_slot),
    .drain_start      (drain_start),
    .drain_last_row   (drain_last_row),
    .drain_busy       (drain_busy),
    .drain_reading    (drain_reading),
    .drain_last_taken (drain_last_taken)
  );

  // FEEDER
  logic [3:0]                    act_ce;
  logic [3:0]                    act_we;
  logic [2*SRAM_ADDR_WIDTH-1:0]  act_addr;
  logic [ACT_BEAT_WIDTH-1:0]     act_wdata;
  logic [4*SRAM_WIDTH-1:0]       act_rdata;
  logic                          bc_valid;
  logic                          bc_swap;
  logic [K-1:0]                  bc_sign;
  logic [K*MAG_WIDTH-1:0]        bc_mag;
  logic [GROUP_EXP_WIDTH-1:0]    bc_exp;
  logic [K*MAG_WIDTH-1:0]        bc_mag_north;
  logic [GROUP_EXP_WIDTH-1:0]    bc_exp_north;
  logic                          f1_valid;
  logic [ROW_INDEX_WIDTH-1:0]    f1_row;
  logic                          f1_first;
  logic                          f2_valid;
  logic [ROW_INDEX_WIDTH-1:0]    f2_row;
  logic                          f2_first;
  logic [GROUP_EXP_WIDTH-1:0]    f2_row_exp;
  logic [GROUP_EXP_WIDTH-1:0]    f2_weight_max;

  gemm_feeder u_feeder (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .act_fire         (act_fire),
    .act_fill_bank    (act_fill_bank),
    .act_fill_addr    (act_fill_addr),
    .act_in_data      (act_in_data),
    .issue_valid      (issue_valid),
    .issue_row        (issue_row),
    .issue_bank       (issue_bank),
    .issue_swap       (issue_swap),
    .issue_first      (issue_first),
    .issue_weight_max (issue_weight_max),
    .issue_slot       (issue_slot),
    .issue_format     (issue_format),
    .act_ce           (act_ce),
    .act_we           (act_we),
    .act_addr         (act_addr),
    .act_wdata        (act_wdata),
    .act_rdata        (act_rdata),
    .bc_valid         (bc_valid),
    .bc_swap          (bc_swap),
    .bc_sign          (bc_sign),
    .bc_mag           (bc_mag),
    .bc_exp           (bc_exp),
    .bc_mag_north     (bc_mag_north),
    .bc_exp_north     (bc_exp_north),
    .f1_valid         (f1_valid),
    .f1_row           (f1_row),
    .f1_first         (f1_first),
    .f2_valid         (f2_valid),
    .f2_row           (f2_row),
    .f2_first         (f2_first),
    .f2_row_exp       (f2_row_exp),
    .f2_weight_max    (f2_weight_max),
    .nan_seen         (feed_nan),
    .nan_slot         (feed_nan_slot)
  );

  // WEIGHT LOADER
  logic [1:0]                    wgt_ce;
  logic [1:0]                    wgt_we;
  logic [2*SRAM_ADDR_WIDTH-1:0]  wgt_addr;
  logic [WGT_BEAT_WIDTH-1:0]     wgt_wdata;
  logic [2*SRAM_WIDTH-1:0]       wgt_rdata;
  logic [TILES-1:0]              wf_valid;
  logic [1:0]                    wf_col;
  logic [K-1:0]                  wf_sign;
  logic [K*MAG_WIDTH-1:0]        wf_mag;
  logic [GROUP_EXP_WIDTH-1:0]    wf_exp;

  gemm_loader u_loader (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .wgt_fire      (wgt_fire),
    .wgt_fill_bank (wgt_fill_bank),
    .wgt_fill_addr (wgt_fill_addr),
    .wgt_in_data   (wgt_in_data),
    .load_start    (load_start),
    .load_bank     (load_bank),
    .load_format   (load_format),
    .bank_free     (load_bank_free),
    .load_done     (load_done),
    .weight_max    (load_weight_max),
    .nan_seen      (load_nan),
    .wgt_ce        (wgt_ce),
    .wgt_we        (wgt_we),
    .wgt_addr      (wgt_addr),
    .wgt_wdata     (wgt_wdata),
    .wgt_rdata     (wgt_rdata),
    .wf_valid      (wf_valid),
    .wf_col        (wf_col),
    .wf_sign       (wf_sign),
    .wf_mag        (wf_mag),
    .wf_exp        (wf_exp)
  );

  // TILES
  // Each tile gets its reset from a register of its own, so the reset reaches all eight in one cycle.
  logic [TILES-1:0]              tile_rst_n_q;
  logic [TILES-1:0]              ps_valid;
  logic [LANES*PART_WIDTH-1:0]   ps_sum;
  logic [LANES*PART_EXP_WIDTH-1:0] ps_exp;
  logic [TILES-1:0]              tile_scan_link;

  always_ff @(posedge clk) begin
    tile_rst_n_q <= {TILES{core_rst_n}};
  end

  gemm_tile u_tile0 (
    .clk       (clk),
    .rst_n     (tile_rst_n_q[0]),
    .bc_valid  (bc_valid),
    .bc_swap   (bc_swap),
    .bc_sign   (bc_sign),
    .bc_mag    (bc_mag),
    .bc_exp    (bc_exp),
    .wf_valid  (wf_valid[0]),
    .wf_col    (wf_col),
    .wf_sign   (wf_sign),
    .wf_mag    (wf_mag),
    .wf_exp    (wf_exp),
    .ps_valid  (ps_valid[0]),
    .ps_sum    (ps_sum[83:0]),
    .ps_exp    (ps_exp[23:0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_link[0], scan_in[0]}),
    .scan_out  ({scan_out[0], tile_scan_link[0]})
  );

  gemm_tile u_tile1 (
    .clk       (clk),
    .rst_n     (tile_rst_n_q[1]),
    .bc_valid  (bc_valid),
    .bc_swap   (bc_swap),
    .bc_sign   (bc_sign),
    .bc_mag    (bc_mag_north),
    .bc_exp    (bc_exp_north),
    .wf_valid  (wf_valid[1]),
    .wf_col    (wf_col),
    .wf_sign   (wf_sign),
    .wf_mag    (wf_mag),
    .wf_exp    (wf_exp),
    .ps_valid  (ps_valid[1]),
    .ps_sum    (ps_sum[167:84]),
    .ps_exp    (ps_exp[47:24]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_link[1], scan_in[1]}),
    .scan_out  ({scan_out[1], tile_scan_link[1]})
  );

  gemm_tile u_tile2 (
    .clk       (clk),
    .rst_n     (tile_rst_n_q[2]),
    .bc_valid  (bc_valid),
    .bc_swap   (bc_swap),
    .bc_sign   (bc_sign),
    .bc_mag    (bc_mag),
    .bc_exp    (bc_exp),
    .wf_valid  (wf_valid[2]),
    .wf_col    (wf_col),
    .wf_sign   (wf_sign),
    .wf_mag    (wf_mag),
    .wf_exp    (wf_exp),
    .ps_valid  (ps_valid[2]),
    .ps_sum    (ps_sum[251:168]),
    .ps_exp    (ps_exp[71:48]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_link[2], scan_in[2]}),
    .scan_out  ({scan_out[2], tile_scan_link[2]})
  );

  gemm_tile u_tile3 (
    .clk       (clk),
    .rst_n     (tile_rst_n_q[3]),
    .bc_valid  (bc_valid),
    .bc_swap   (bc_swap),
    .bc_sign   (bc_sign),
    .bc_mag    (bc_mag_north),
    .bc_exp    (bc_exp_north),
    .wf_valid  (wf_valid[3]),
    .wf_col    (wf_col),
    .wf_sign   (wf_sign),
    .wf_mag    (wf_mag),
    .wf_exp    (wf_exp),
    .ps_valid  (ps_valid[3]),
    .ps_sum    (ps_sum[335:252]),
    .ps_exp    (ps_exp[95:72]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_link[3], scan_in[3]}),
    .scan_out  ({scan_out[3], tile_scan_link[3]})
  );

  gemm_tile u_tile4 (
    .clk       (clk),
    .rst_n     (tile_rst_n_q[4]),
    .bc_valid  (bc_valid),
    .bc_swap   (bc_swap),
    .bc_sign   (bc_sign),
    .bc_mag    (bc_mag),
    .bc_exp    (bc_exp),
    .wf_valid  (wf_valid[4]),
    .wf_col    (wf_col),
    .wf_sign   (wf_sign),
    .wf_mag    (wf_mag),
    .wf_exp    (wf_exp),
    .ps_valid  (ps_valid[4]),
    .ps_sum    (ps_sum[419:336]),
    .ps_exp    (ps_exp[119:96]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_link[4], scan_in[4]}),
    .scan_out  ({scan_out[4], tile_scan_link[4]})
  );

  gemm_tile u_tile5 (
    .clk       (clk),
    .rst_n     (tile_rst_n_q[5]),
    .bc_valid  (bc_valid),
    .bc_swap   (bc_swap),
    .bc_sign   (bc_sign),
    .bc_mag    (bc_mag_north),
    .bc_exp    (bc_exp_north),
    .wf_valid  (wf_valid[5]),
    .wf_col    (wf_col),
    .wf_sign   (wf_sign),
    .wf_mag    (wf_mag),
    .wf_exp    (wf_exp),
    .ps_valid  (ps_valid[5]),
    .ps_sum    (ps_sum[503:420]),
    .ps_exp    (ps_exp[143:120]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_link[5], scan_in[5]}),
    .scan_out  ({scan_out[5], tile_scan_link[5]})
  );

  gemm_tile u_tile6 (
    .clk       (clk),
    .rst_n     (tile_rst_n_q[6]),
    .bc_valid  (bc_valid),
    .bc_swap   (bc_swap),
    .bc_sign   (bc_sign),
    .bc_mag    (bc_mag),
    .bc_exp    (bc_exp),
    .wf_valid  (wf_valid[6]),
    .wf_col    (wf_col),
    .wf_sign   (wf_sign),
    .wf_mag    (wf_mag),
    .wf_exp    (wf_exp),
    .ps_valid  (ps_valid[6]),
    .ps_sum    (ps_sum[587:504]),
    .ps_exp    (ps_exp[167:144]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_link[6], scan_in[6]}),
    .scan_out  ({scan_out[6], tile_scan_link[6]})
  );

  gemm_tile u_tile7 (
    .clk       (clk),
    .rst_n     (tile_rst_n_q[7]),
    .bc_valid  (bc_valid),
    .bc_swap   (bc_swap),
    .bc_sign   (bc_sign),
    .bc_mag    (bc_mag_north),
    .bc_exp    (bc_exp_north),
    .wf_valid  (wf_valid[7]),
    .wf_col    (wf_col),
    .wf_sign   (wf_sign),
    .wf_mag    (wf_mag),
    .wf_exp    (wf_exp),
    .ps_valid  (ps_valid[7]),
    .ps_sum    (ps_sum[671:588]),
    .ps_exp    (ps_exp[191:168]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   ({tile_scan_link[7], scan_in[7]}),
    .scan_out  ({scan_out[7], tile_scan_link[7]})
  );

  // ACCUMULATOR
  logic [2*ACC_MACROS-1:0]       acc_ce;
  logic [2*ACC_MACROS-1:0]       acc_we;
  logic [2*SRAM_ADDR_WIDTH-1:0]  acc_addr;
  logic [ACC_WORD_WIDTH-1:0]     acc_wdata;
  logic [2*ACC_WORD_WIDTH-1:0]   acc_rdata;
  logic [1:0]                    exp_ce;
  logic [1:0]                    exp_we;
  logic [2*SRAM_ADDR_WIDTH-1:0]  exp_addr;
  logic [EXP_SRAM_WIDTH-1:0]     exp_wdata;
  // Only the row exponent, bits 7:0 of each word, is ever written or read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*EXP_SRAM_WIDTH-1:0]   exp_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2*ROW_EXP_WIDTH-1:0]    row_exp_rdata;
  logic [2*ACC_MACROS-1:0]       drain_acc_ce;
  logic [1:0]                    drain_exp_ce;
  logic [SRAM_ADDR_WIDTH-1:0]    drain_addr;

  assign row_exp_rdata = {exp_rdata[EXP_SRAM_WIDTH +: ROW_EXP_WIDTH], exp_rdata[0 +: ROW_EXP_WIDTH]};

  gemm_accumulator u_accumulator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .f1_valid      (f1_valid),
    .f1_row        (f1_row),
    .f1_first      (f1_first),
    .f2_valid      (f2_valid),
    .f2_row        (f2_row),
    .f2_first      (f2_first),
    .f2_row_exp    (f2_row_exp),
    .f2_weight_max (f2_weight_max),
    .ps_valid      (ps_valid),
    .ps_sum        (ps_sum),
    .ps_exp        (ps_exp),
    .drain_acc_ce  (drain_acc_ce),
    .drain_exp_ce  (drain_exp_ce),
    .drain_addr    (drain_addr),
    .acc_ce        (acc_ce),
    .acc_we        (acc_we),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_rdata     (acc_rdata),
    .exp_ce        (exp_ce),
    .exp_we        (exp_we),
    .exp_addr      (exp_addr),
    .exp_wdata     (exp_wdata),
    .exp_rdata     (row_exp_rdata)
  );

  // DRAIN
  gemm_drain u_drain (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (drain_start),
    .last_row      (drain_last_row),
    .busy          (drain_busy),
    .reading       (drain_reading),
    .last_taken    (drain_last_taken),
    .drain_acc_ce  (drain_acc_ce),
    .drain_exp_ce  (drain_exp_ce),
    .drain_addr    (drain_addr),
    .acc_rdata     (acc_rdata),
    .exp_rdata     (row_exp_rdata),
    .res_valid     (res_valid),
    .res_out_ready (res_out_ready),
    .res_out_data  (res_out_data)
  );

  // ACTIVATION STORE
  gemm_sram #(.WIDTH(SRAM_WIDTH)) u_act_sram0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (act_ce[0]),
    .we          (act_we[0]),
    .addr        (act_addr[7:0]),
    .wdata       (act_wdata[127:0]),
    .rdata       (act_rdata[127:0]),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  gemm_sram #(.WIDTH(SRAM_WIDTH)) u_act_sram1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (act_ce[1]),
    .we          (act_we[1]),
    .addr        (act_addr[7:0]),
    .wdata       (act_wdata[255:128]),
    .rdata       (act_rdata[255:128]),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  gemm_sram #(.WIDTH(SRAM_WIDTH)) u_act_sram2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (act_ce[2]),
    .we          (act_we[2]),
    .addr        (act_addr[15:8]),
    .wdata       (act_wdata[127:0]),
    .rdata       (act_rdata[383:256]),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  gemm_sram #(.WIDTH(SRAM_WIDTH)) u_act_sram3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (act_ce[3]),
    .we          (act_we[3]),
    .addr        (act_addr[15:8]),
    .wdata       (act_wdata[255:128]),
    .rdata       (act_rdata[511:384]),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  // WEIGHT STORE
  gemm_sram #(.WIDTH(SRAM_WIDTH)) u_wgt_sram0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (wgt_ce[0]),
    .we          (wgt_we[0]),
    .addr        (wgt_addr[7:0]),
    .wdata       (wgt_wdata),
    .rdata       (wgt_rdata[127:0]),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[4])
  );

  gemm_sram #(.WIDTH(SRAM_WIDTH)) u_wgt_sram1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (wgt_ce[1]),
    .we          (wgt_we[1]),
    .addr        (wgt_addr[15:8]),
    .wdata       (wgt_wdata),
    .rdata       (wgt_rdata[255:128]),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[5])
  );

  // ACCUMULATOR STORE, EVEN ROWS IN 0 TO 5, ODD ROWS IN 6 TO 11
  gemm_sram #(.WIDTH(SRAM_WIDTH)) u_acc_sram0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (acc_ce[0]),
    .we          (acc_we[0]),
    .addr        (acc_addr[7:0]),
    .wdata       (acc_wdata[127:0]),
    .rdata       (acc_rdata[127:0]),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[6])
  );

  gemm_sram #(.WIDTH(SRAM_WIDTH)) u_acc_sram1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (acc_ce[1]),
    .we          (acc_we[1]),
    .addr        (acc_addr[7:0]),
    .wdata       (acc_wdata[255:128]),
    .rdata       (acc_rdata[255:128]),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[7])
  );

  gemm_sram #(.WIDTH(SRAM_WIDTH)) u_acc_sram2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (acc_ce[2]),
    .we          (acc_we[2]),
    .addr        (acc_addr[7:0]),
    .wdata       (acc_wdata[383:256]),
    .rdata       (acc_rdata[383:256]),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[8])
  );

  gemm_sram #(.WIDTH(SRAM_WIDTH)) u_acc_sram3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (acc_ce[3]),
    .we          (acc_we[3]),
    .addr        (acc_addr[7:0]),
    .wdata       (acc_wdata[511:384]),
    .rdata       (acc_rdata[511:384]),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[9])
  );

  gemm_sram #(.WIDTH(SRAM_WIDTH)) u_acc_sram4 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (acc_ce[4]),
    .we          (acc_we[4]),
    .addr        (acc_addr[7:0]),
    .wdata       (acc_wdata[639:512]),
    .rdata       (acc_rdata[639:512]),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[10])
  );

  gemm_sram #(.WIDTH(SRAM_WIDTH)) u_acc_sram5 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (acc_ce[5]),
    .we          (acc_we[5]),
    .addr        (acc_addr[7:0]),
    .wdata       (acc_wdata[767:640]),
    .rdata       (acc_rdata[767:640]),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[11])
  );

  gemm_sram #(.WIDTH(SRAM_WIDTH)) u_acc_sram6 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (acc_ce[6]),
    .we          (acc_we[6]),
    .addr        (acc_addr[15:8]),
    .wdata       (acc_wdata[127:0]),
    .rdata       (acc_rdata[895:768]),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[12])
  );

  gemm_sram #(.WIDTH(SRAM_WIDTH)) u_acc_sram7 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (acc_ce[7]),
    .we          (acc_we[7]),
    .addr        (acc_addr[15:8]),
    .wdata       (acc_wdata[255:128]),
    .rdata       (acc_rdata[1023:896]),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[13])
  );

  gemm_sram #(.WIDTH(SRAM_WIDTH)) u_acc_sram8 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (acc_ce[8]),
    .we          (acc_we[8]),
    .addr        (acc_addr[15:8]),
    .wdata       (acc_wdata[383:256]),
    .rdata       (acc_rdata[1151:1024]),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[14])
  );

  gemm_sram #(.WIDTH(SRAM_WIDTH)) u_acc_sram9 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (acc_ce[9]),
    .we          (acc_we[9]),
    .addr        (acc_addr[15:8]),
    .wdata       (acc_wdata[511:384]),
    .rdata       (acc_rdata[1279:1152]),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[15])
  );

  gemm_sram #(.WIDTH(SRAM_WIDTH)) u_acc_sram10 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (acc_ce[10]),
    .we          (acc_we[10]),
    .addr        (acc_addr[15:8]),
    .wdata       (acc_wdata[639:512]),
    .rdata       (acc_rdata[1407:1280]),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[16])
  );

  gemm_sram #(.WIDTH(SRAM_WIDTH)) u_acc_sram11 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (acc_ce[11]),
    .we          (acc_we[11]),
    .addr        (acc_addr[15:8]),
    .wdata       (acc_wdata[767:640]),
    .rdata       (acc_rdata[1535:1408]),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[17])
  );

  // ROW EXPONENT STORE
  gemm_sram #(.WIDTH(EXP_SRAM_WIDTH)) u_exp_sram0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (exp_ce[0]),
    .we          (exp_we[0]),
    .addr        (exp_addr[7:0]),
    .wdata       (exp_wdata),
    .rdata       (exp_rdata[31:0]),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[18])
  );

  gemm_sram #(.WIDTH(EXP_SRAM_WIDTH)) u_exp_sram1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ce          (exp_ce[1]),
    .we          (exp_we[1]),
    .addr        (exp_addr[15:8]),
    .wdata       (exp_wdata),
    .rdata       (exp_rdata[63:32]),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[19])
  );

  // SCAN
  assign scan_out[9:8] = '0;

  // CHECKS
  // The tile writes a shadow column two edges after its wf_valid and swaps the edge after
  // bc_swap, so three quiet cycles keep the last column of a block out of the swap.
  assert property (@(posedge clk) disable iff (!core_rst_n) bc_swap |-> !$past(|wf_valid, 1) && !$past(|wf_valid, 2) && !$past(|wf_valid, 3));

endmodule
