// Control of the unit: resets, APB registers, crossings and the self-test engine.
module gemm_control (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        scan_en,
  // Test mode needs no logic here, because the clock gates take scan_en and the
  // reset synchronizers stay out of the scan chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        core_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        done,

  output logic        job_start,
  output logic [9:0]  job_rows,
  output logic [6:0]  job_blocks,
  output logic        job_act_fmt,
  output logic        job_wgt_fmt,
  input  logic        job_slot_free,
  input  logic        job_active,
  input  logic        job_end,
  input  logic        job_nan,

  output logic        selftest_active,

  output logic        bist_on,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_wdata,
  output logic [6:0]  bist_select,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [19:0] bist_fail
);

  // RESETS
  logic apb_rst_n;
  logic core_running_n;
  logic core_reset;

  gemm_rst_sync #(
    .STAGES (2)
  ) u_core_rst_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  gemm_rst_sync #(
    .STAGES (2)
  ) u_apb_rst_sync (
    .clk    (pclk),
    .arst_n (presetn),
    .rst_n  (apb_rst_n)
  );

  // Cleared by rst_n itself, so the APB side sees even a core reset pulse that falls
  // between two pclk edges. The two plain flops behind it make the APB side's copy
  // rise only at pclk edges, since it reaches apb_pready, apb_pslverr and registers
  // that a core reset does not clear.
  gemm_rst_sync #(
    .STAGES (3)
  ) u_core_reset_sync (
    .clk    (pclk),
    .arst_n (rst_n),
    .rst_n  (core_running_n)
  );

  gemm_sync #(
    .WIDTH (1)
  ) u_core_reset_edge (
    .clk (pclk),
    .d   (!core_running_n),
    .q   (core_reset)
  );

  // APB SIDE
  logic        req;
  logic [9:0]  req_rows;
  logic [6:0]  req_blocks;
  logic        req_act_fmt;
  logic        req_wgt_fmt;
  logic        req_selftest;
  logic        ack;
  logic [1:0]  end_count;
  logic [1:0]  end_nan;
  logic [1:0]  end_selftest;
  logic        core_active;
  logic [19:0] selftest_result;

  gemm_apb u_apb (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .core_running_n  (core_running_n),
    .core_reset      (core_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .done            (done),
    .req             (req),
    .req_rows        (req_rows),
    .req_blocks      (req_blocks),
    .req_act_fmt     (req_act_fmt),
    .req_wgt_fmt     (req_wgt_fmt),
    .req_selftest    (req_selftest),
    .ack             (ack),
    .end_count       (end_count),
    .end_nan         (end_nan),
    .end_selftest    (end_selftest),
    .selftest_result (selftest_result),
    .core_active     (core_active)
  );

  // CORE SIDE
  logic selftest_start;
  logic selftest_done;

  gemm_core_ctrl u_core (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .req             (req),
    .req_rows        (req_rows),
    .req_blocks      (req_blocks),
    .req_act_fmt     (req_act_fmt),
    .req_wgt_fmt     (req_wgt_fmt),
    .req_selftest    (req_selftest),
    .ack             (ack),
    .end_count       (end_count),
    .end_nan         (end_nan),
    .end_selftest    (end_selftest),
    .core_active     (core_active),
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
    .selftest_start  (selftest_start),
    .selftest_done   (selftest_done)
  );

  // SELF-TEST ENGINE
  gemm_mbist u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (selftest_start),
    .done        (selftest_done),
    .result      (selftest_result),
    .bist_on     (bist_on),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_select (bist_select),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

endmodule
