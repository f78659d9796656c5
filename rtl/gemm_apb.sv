// APB3 registers of the unit and the APB side of the start and end crossings.
module gemm_apb
  import gemm_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_running_n,    // falls with rst_n, rises at a pclk edge
  input  logic        core_reset,        // rises and falls at pclk edges

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Byte address bits and the data bits above every register field are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        done,

  // start crossing
  output logic        req,
  output logic [9:0]  req_rows,
  output logic [6:0]  req_blocks,
  output logic        req_act_fmt,
  output logic        req_wgt_fmt,
  output logic        req_selftest,
  input  logic        ack,               // clk domain

  // end crossing, all from the clk domain
  input  logic [1:0]  end_count,         // Gray count of ended jobs and self-tests
  input  logic [1:0]  end_nan,           // one slot per count parity
  input  logic [1:0]  end_selftest,
  input  logic [19:0] selftest_result,
  input  logic        core_active
);

  // ADDRESS MAP
  localparam logic [9:0] ADDR_ID = 10'd0;
  localparam logic [9:0] ADDR_CTRL = 10'd1;
  localparam logic [9:0] ADDR_STATUS = 10'd2;
  localparam logic [9:0] ADDR_JOB_ROWS = 10'd3;
  localparam logic [9:0] ADDR_JOB_BLOCKS = 10'd4;
  localparam logic [9:0] ADDR_JOB_FORMAT = 10'd5;
  localparam logic [9:0] ADDR_SELFTEST_RESULT = 10'd6;

  localparam logic [31:0] ID_VALUE = 32'h4C47_0000 | 32'(K);

  // SYNCHRONIZERS
  logic       ack_sync;
  logic       active_sync;
  logic [1:0] count_sync;

  gemm_sync #(
    .WIDTH (4)
  ) u_core_sync (
    .clk (pclk),
    .d   ({core_active, ack, end_count}),
    .q   ({active_sync, ack_sync, count_sync})
  );

  // DECODE
  logic [9:0] word;
  logic       access;
  logic       write_ctrl;
  logic       start_job;
  logic       start_test;
  logic       handshake_busy;
  logic       hold;
  logic       complete;
  logic       write;
  logic       listed;
  logic       read_only;
  logic       req_q;

  assign word = apb_paddr[11:2];
  assign access = apb_psel && apb_penable;
  assign write_ctrl = access && apb_pwrite && word == ADDR_CTRL;
  assign start_job = write_ctrl && apb_pwdata[1:0] == 2'b01;
  assign start_test = write_ctrl && apb_pwdata[1:0] == 2'b10;

  // A start waits until the previous request has been acknowledged and released.
  assign handshake_busy = req_q || ack_sync;
  assign hold = (start_job || start_test) && handshake_busy && !core_reset;
  assign complete = access && !hold;
  assign write = complete && apb_pwrite;

  assign listed = word <= ADDR_SELFTEST_RESULT;
  assign read_only = word == ADDR_ID || word == ADDR_SELFTEST_RESULT;

  // START RULES
  // The core counts as active while the synchronizer's output or active_q, the stage
  // beside count_q (END EVENTS), is high. The level thus rises after the two
  // synchronizer stages: a start accepted just before an APB reset, which the core
  // captures before the next pclk edge, reads BUSY at the first access after the
  // release. It falls only after the third stage, as many as the end count takes.
  // The core drops core_active one clk cycle after its count moves, so this side
  // sees the core idle at the edge at which it sees the end, or later, and never
  // before: a start accepted while the core finishes work that outlived an APB reset
  // is then counted after that end, not retired by it.
  logic       active_q;
  logic       active;
  logic [9:0] job_rows_q;
  logic [6:0] job_blocks_q;
  logic [1:0] job_format_q;
  logic [1:0] inflight_q;
  logic       selftest_run_q;
  logic       rows_legal;
  logic       blocks_legal;
  logic       busy;
  logic       job_allowed;
  logic       test_allowed;
  logic       accept_job;
  logic       accept_test;

  assign rows_legal = !job_rows_q[0] && job_rows_q != 10'd0 && job_rows_q <= 10'd512;
  assign blocks_legal = job_blocks_q != 7'd0 && job_blocks_q <= 7'd64;
  assign active = active_sync || active_q;
  assign busy = inflight_q != 2'd0 || active;

  assign job_allowed = !core_reset && !selftest_run_q && rows_legal && blocks_legal
                       && ((inflight_q == 2'd0 && !active) || inflight_q == 2'd1);
  assign test_allowed = !core_reset && !busy;

  assign accept_job = complete && start_job && job_allowed;
  assign accept_test = complete && start_test && test_allowed;

  // RESPONSE
  assign apb_pready = rst_n && !hold;
  assign apb_pslverr = access && (!listed
                                  || (apb_pwrite && read_only)
                                  || (write_ctrl && apb_pwdata[1:0] == 2'b11)
                                  || (start_job && !job_allowed)
                                  || (start_test && !test_allowed));

  // JOB REGISTERS
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      job_rows_q <= 10'd2;
      job_blocks_q <= 7'd1;
      job_format_q <= 2'b00;
    end else if (write) begin
      if (word == ADDR_JOB_ROWS)
        job_rows_q <= apb_pwdata[9:0];
      if (word == ADDR_JOB_BLOCKS)
        job_blocks_q <= apb_pwdata[6:0];
      if (word == ADDR_JOB_FORMAT)
        job_format_q <= apb_pwdata[1:0];
    end
  end

  // REQUEST AND HELD CONFIGURATION
  logic [9:0] held_rows_q;
  logic [6:0] held_blocks_q;
  logic [1:0] held_format_q;
  logic       held_selftest_q;
  logic       req_next;
  logic       req_out_q;

  always_comb begin
    if (core_reset)
      req_next = 1'b0;
    else if (accept_job || accept_test)
      req_next = 1'b1;
    else if (ack_sync)
      req_next = 1'b0;
    else
      req_next = req_q;
  end

  always_ff @(posedge pclk) begin
    if (!rst_n)
      req_q <= 1'b0;
    else
      req_q <= req_next;
  end

  // The copy sent to the core is also cleared by the core reset's first stages. A
  // start accepted after rst_n fell but before CORE_RESET rose must not reach a core
  // that a short reset pulse has already released.
  always_ff @(posedge pclk or negedge core_running_n) begin
    if (!core_running_n)
      req_out_q <= 1'b0;
    else if (!rst_n)
      req_out_q <= 1'b0;
    else
      req_out_q <= req_next;
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      held_rows_q <= 10'd2;
      held_blocks_q <= 7'd1;
      held_format_q <= 2'b00;
      held_selftest_q <= 1'b0;
    end else if (accept_job || accept_test) begin
      held_rows_q <= job_rows_q;
      held_blocks_q <= job_blocks_q;
      held_format_q <= job_format_q;
      held_selftest_q <= accept_test;
    end
  end

  assign req = req_out_q;
  assign req_rows = held_rows_q;
  assign req_blocks = held_blocks_q;
  assign req_act_fmt = held_format_q[0];
  assign req_wgt_fmt = held_format_q[1];
  assign req_selftest = held_selftest_q;

  // END EVENTS
  // The end count takes one pclk stage more than core_reset, so a count that a core
  // reset moves is never seen before the reset is, and the same stages as the core's
  // activity (START RULES). The seen count is held through an
  // APB reset, so ends in it raise their events after the release, and it follows
  // the count while the core is in reset, which drops those ends.
  logic [1:0] count_q;
  logic [1:0] seen_q;
  logic [1:0] count_binary;
  logic [1:0] seen_binary;
  logic [1:0] steps;
  logic       newest;
  logic       end_event;
  logic       event_nan;
  logic       event_selftest;
  logic       counted_end;

  always_ff @(posedge pclk) begin
    count_q <= count_sync;
    active_q <= active_sync;
    if (rst_n || core_reset)
      seen_q <= count_q;
  end

  assign count_binary = {count_q[1], ^count_q};
  assign seen_binary = {seen_q[1], ^seen_q};
  assign steps = count_binary - seen_binary;
  assign end_event = steps != 2'd0 && !core_reset;

  // The slot of each end is indexed by the parity of the count it produced. Two ends
  // can fall into one pclk cycle, and then both slots are read.
  assign newest = count_binary[0];
  assign event_nan = end_nan[newest] || (steps[1] && end_nan[!newest]);
  assign event_selftest = end_selftest[newest] || (steps[1] && end_selftest[!newest]);

  // A self-test that outlived an APB reset has no start outstanding on this side, so
  // its end sets neither DONE nor a result. The end of such a job still sets DONE.
  assign counted_end = end_event && (!event_selftest || selftest_run_q);

  // COMMANDS IN FLIGHT
  // Ends retire only what was in flight before this cycle, so a start accepted in the
  // cycle of an end of a job that survived an APB reset is still counted.
  logic [1:0] remaining;

  assign remaining = steps < inflight_q ? inflight_q - steps : 2'd0;

  always_ff @(posedge pclk) begin
    if (!rst_n)
      inflight_q <= 2'd0;
    else if (core_reset)
      inflight_q <= 2'd0;
    else if (end_event)
      inflight_q <= remaining + {1'b0, accept_job || accept_test};
    else
      inflight_q <= inflight_q + {1'b0, accept_job || accept_test};
  end

  always_ff @(posedge pclk) begin
    if (!rst_n)
      selftest_run_q <= 1'b0;
    else if (core_reset)
      selftest_run_q <= 1'b0;
    else if (accept_test)
      selftest_run_q <= 1'b1;
    else if (end_event && event_selftest)
      selftest_run_q <= 1'b0;
  end

  // STATUS
  logic        write_status;
  logic        done_q;
  logic        nan_seen_q;
  logic        selftest_valid_q;
  logic [19:0] selftest_result_q;

  assign write_status = write && word == ADDR_STATUS;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      nan_seen_q <= 1'b0;
    end else begin
      if (counted_end)
        done_q <= 1'b1;
      else if (write_status && apb_pwdata[2])
        done_q <= 1'b0;
      if (end_event && event_nan)
        nan_seen_q <= 1'b1;
      else if (write_status && apb_pwdata[5])
        nan_seen_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      selftest_valid_q <= 1'b0;
      selftest_result_q <= 20'd0;
    end else if (accept_test) begin
      selftest_valid_q <= 1'b0;
    end else if (counted_end && event_selftest) begin
      selftest_valid_q <= 1'b1;
      selftest_result_q <= selftest_result;
    end
  end

  assign done = done_q;

  // READ DATA
  logic [7:0] status;

  assign status = {selftest_valid_q,
                   |selftest_result_q,
                   nan_seen_q,
                   selftest_run_q,
                   core_reset,
                   done_q,
                   inflight_q == 2'd2,
                   busy};

  always_comb begin
    case (word)
      ADDR_ID:              apb_prdata = ID_VALUE;
      ADDR_STATUS:          apb_prdata = {24'd0, status};
      ADDR_JOB_ROWS:        apb_prdata = {22'd0, job_rows_q};
      ADDR_JOB_BLOCKS:      apb_prdata = {25'd0, job_blocks_q};
      ADDR_JOB_FORMAT:      apb_prdata = {30'd0, job_format_q};
      ADDR_SELFTEST_RESULT: apb_prdata = {12'd0, selftest_result_q};
      default:              apb_prdata = 32'd0;
    endcase
  end

endmodule
