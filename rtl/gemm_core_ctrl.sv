// Core side of the start and end crossings between the APB and the sequencer.
module gemm_core_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // start crossing, all from the pclk domain
  input  logic        req,
  input  logic [9:0]  req_rows,
  input  logic [6:0]  req_blocks,
  input  logic        req_act_fmt,
  input  logic        req_wgt_fmt,
  input  logic        req_selftest,
  output logic        ack,

  // end crossing
  output logic [1:0]  end_count,
  output logic [1:0]  end_nan,
  output logic [1:0]  end_selftest,
  output logic        core_active,

  // sequencer
  output logic        job_start,
  output logic [9:0]  job_rows,
  output logic [6:0]  job_blocks,
  output logic        job_act_fmt,
  output logic        job_wgt_fmt,
  input  logic        job_slot_free,
  input  logic        job_active,
  input  logic        job_end,
  input  logic        job_nan,

  // self-test engine
  output logic        selftest_active,
  output logic        selftest_start,
  input  logic        selftest_done
);

  // REQUEST
  logic req_sync;
  logic seen_low_q;
  logic ack_q;
  logic accept;

  gemm_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // A request still high from before a core reset must fall once before it counts.
  always_ff @(posedge clk) begin
    if (!rst_n)
      seen_low_q <= 1'b0;
    else if (!req_sync)
      seen_low_q <= 1'b1;
  end

  // The held configuration is stable while the synchronized request is high.
  assign accept = req_sync && seen_low_q && !ack_q && (req_selftest || job_slot_free);

  always_ff @(posedge clk) begin
    if (!rst_n)
      ack_q <= 1'b0;
    else if (accept)
      ack_q <= 1'b1;
    else if (!req_sync)
      ack_q <= 1'b0;
  end

  assign ack = ack_q;

  // JOB START
  logic       job_start_q;
  logic [9:0] job_rows_q;
  logic [6:0] job_blocks_q;
  logic       job_act_fmt_q;
  logic       job_wgt_fmt_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      job_start_q <= 1'b0;
    else
      job_start_q <= accept && !req_selftest;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_rows_q <= 10'd2;
      job_blocks_q <= 7'd1;
      job_act_fmt_q <= 1'b0;
      job_wgt_fmt_q <= 1'b0;
    end else if (accept && !req_selftest) begin
      job_rows_q <= req_rows;
      job_blocks_q <= req_blocks;
      job_act_fmt_q <= req_act_fmt;
      job_wgt_fmt_q <= req_wgt_fmt;
    end
  end

  assign job_start = job_start_q;
  assign job_rows = job_rows_q;
  assign job_blocks = job_blocks_q;
  assign job_act_fmt = job_act_fmt_q;
  assign job_wgt_fmt = job_wgt_fmt_q;

  // SELF-TEST START
  logic selftest_start_q;
  logic selftest_run_q;
  logic end_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      selftest_start_q <= 1'b0;
    else
      selftest_start_q <= accept && req_selftest;
  end

  // Held until the end is counted, so the sequencer clears its banks after the last
  // self-test access. No job runs beside a self-test, so any end closes it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      selftest_run_q <= 1'b0;
    else if (accept && req_selftest)
      selftest_run_q <= 1'b1;
    else if (end_pending_q)
      selftest_run_q <= 1'b0;
  end

  assign selftest_start = selftest_start_q;
  assign selftest_active = selftest_run_q;

  // END COUNT
  // The slot of an end is written one cycle before the count moves, so the APB side
  // reads a settled slot when it sees the new count.
  logic [1:0] count_q;
  logic [1:0] nan_q;
  logic [1:0] selftest_q;
  logic       next_parity;

  assign next_parity = !(^count_q);

  always_ff @(posedge clk) begin
    if (!rst_n)
      end_pending_q <= 1'b0;
    else
      end_pending_q <= job_end || selftest_done;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nan_q <= 2'b00;
      selftest_q <= 2'b00;
    end else if (job_end || selftest_done) begin
      nan_q[next_parity] <= job_end && job_nan;
      selftest_q[next_parity] <= selftest_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_q <= 2'b00;
    else if (end_pending_q)
      count_q <= {count_q[0], !count_q[1]};
  end

  assign end_count = count_q;
  assign end_nan = nan_q;
  assign end_selftest = selftest_q;

  // CORE ACTIVE
  // Rises with the acknowledge and falls one cycle after the count moves. The APB side
  // reads its fall through as many pclk stages as the count, so it never sees the core
  // idle before it has seen the end.
  logic active_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      active_q <= 1'b0;
    else
      active_q <= accept || job_start_q || job_active || job_end || selftest_run_q || end_pending_q;
  end

  assign core_active = active_q;

endmodule
