// Holds the running and pending job and schedules bank fills, block loads, row issue and the drain.
module gemm_sequencer
  import gemm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // JOBS
  input  logic                            job_start,
  input  logic [ROW_COUNT_WIDTH-1:0]      job_rows,
  input  logic [BLOCK_COUNT_WIDTH-1:0]    job_blocks,
  input  logic                            job_act_fmt,
  input  logic                            job_wgt_fmt,
  output logic                            job_slot_free,
  output logic                            job_active,
  output logic                            job_end,
  output logic                            job_nan,
  input  logic                            selftest_active,

  // SOUTH PORTS
  input  logic                            act_in_valid,
  output logic                            act_ready,
  output logic                            act_fire,
  output logic                            act_fill_bank,
  output logic [SRAM_ADDR_WIDTH-1:0]      act_fill_addr,
  input  logic                            wgt_in_valid,
  output logic                            wgt_ready,
  output logic                            wgt_fire,
  output logic                            wgt_fill_bank,
  output logic [4:0]                      wgt_fill_addr,

  // WEIGHT LOADER
  output logic                            load_start,
  output logic                            load_bank,
  output logic                            load_format,
  input  logic                            load_bank_free,
  input  logic                            load_done,
  input  logic [GROUP_EXP_WIDTH-1:0]      load_weight_max,
  input  logic                            load_nan,

  // ROW ISSUE
  output logic                            issue_valid,
  output logic [ROW_INDEX_WIDTH-1:0]      issue_row,
  output logic                            issue_bank,
  output logic                            issue_swap,
  output logic                            issue_first,
  output logic [GROUP_EXP_WIDTH-1:0]      issue_weight_max,
  output logic                            issue_slot,
  output logic                            issue_format,
  input  logic                            feed_nan,
  input  logic                            feed_nan_slot,

  // DRAIN
  output logic                            drain_start,
  output logic [ROW_INDEX_WIDTH-1:0]      drain_last_row,
  input  logic                            drain_busy,
  input  logic                            drain_reading,
  input  logic                            drain_last_taken
);

  localparam int FLUSH_WIDTH = 3;

  // JOB SLOTS
  // A job stays in its slot until its last result beat is taken. Each consumer walks
  // the slots in job order and marks a slot done for itself when it has finished it.
  logic [1:0]                    slot_valid_q;
  logic [ROW_INDEX_WIDTH-1:0]    slot_last_row_q [2];    // M - 1
  logic [BLOCK_INDEX_WIDTH-1:0]  slot_last_block_q [2];  // B - 1
  logic [1:0]                    slot_act_fmt_q;
  logic [1:0]                    slot_wgt_fmt_q;
  logic [1:0]                    slot_nan_q;
  logic [1:0]                    slot_act_done_q;
  logic [1:0]                    slot_wgt_done_q;
  logic [1:0]                    slot_load_done_q;
  logic [1:0]                    slot_issue_done_q;
  logic                          head_q;
  logic                          tail;

  assign tail = head_q ^ slot_valid_q[head_q];

  // ACTIVATION FILL
  logic                          act_slot_q;
  logic [BLOCK_INDEX_WIDTH-1:0]  act_block_q;
  logic [SRAM_ADDR_WIDTH-1:0]    act_beat_q;
  logic                          act_bank_q;
  logic [1:0]                    act_full_q;
  logic                          act_ready_q;
  logic                          act_beat_last;
  logic                          act_block_last;

  assign act_fire = act_in_valid & act_ready_q;
  assign act_beat_last = act_beat_q == slot_last_row_q[act_slot_q][ROW_INDEX_WIDTH-1:1];
  assign act_block_last = act_block_q == slot_last_block_q[act_slot_q];

  // WEIGHT FILL
  logic                          wgt_slot_q;
  logic [BLOCK_INDEX_WIDTH-1:0]  wgt_block_q;
  logic [4:0]                    wgt_beat_q;
  logic                          wgt_bank_q;
  logic [1:0]                    wgt_full_q;
  logic                          wgt_ready_q;
  logic                          wgt_block_last;

  assign wgt_fire = wgt_in_valid & wgt_ready_q;
  assign wgt_block_last = wgt_block_q == slot_last_block_q[wgt_slot_q];

  // READY, BOTH OUTCOMES OF THE HANDSHAKE
  // The valid inputs arrive late from the south edge, so the next ready is formed for a
  // cycle that takes the last beat of a block and for any other cycle, and the
  // handshake only selects between the two.
  logic [1:0]                    act_full_kept;
  logic [1:0]                    slot_act_done_kept;
  logic                          act_turn;
  logic                          act_turn_slot;
  logic                          act_ready_stay;
  logic                          act_ready_turn;
  logic [1:0]                    wgt_full_kept;
  logic [1:0]                    slot_wgt_done_kept;
  logic                          wgt_turn;
  logic                          wgt_turn_slot;
  logic                          wgt_ready_stay;
  logic                          wgt_ready_turn;

  // BLOCK LOAD
  logic                          load_slot_q;
  logic [BLOCK_INDEX_WIDTH-1:0]  load_block_q;
  logic                          load_bank_q;
  logic                          loading_q;
  logic                          loading_slot_q;
  logic                          shadow_full_q;
  logic [GROUP_EXP_WIDTH-1:0]    shadow_weight_max_q;
  logic                          load_block_last;

  assign load_block_last = load_block_q == slot_last_block_q[load_slot_q];
  assign load_bank = load_bank_q;
  assign load_format = slot_wgt_fmt_q[load_slot_q];

  // ROW ISSUE
  logic                          parity_q;          // free-running edge parity
  logic                          issue_slot_q;
  logic [BLOCK_INDEX_WIDTH-1:0]  issue_block_q;
  logic [ROW_INDEX_WIDTH-1:0]    issue_next_row_q;
  logic                          issuing_q;
  logic                          issue_bank_q;
  logic                          issue_valid_q;
  logic [ROW_INDEX_WIDTH-1:0]    issue_row_q;
  logic                          issue_swap_q;
  logic                          issue_first_q;
  logic [GROUP_EXP_WIDTH-1:0]    issue_weight_max_q;
  logic                          issue_row_slot_q;
  logic                          issue_row_bank_q;
  logic                          issue_format_q;
  logic                          shadow_ready;
  logic                          accumulator_free;
  logic                          block_start;
  logic                          issue_now;
  logic [ROW_INDEX_WIDTH-1:0]    issue_this_row;
  logic                          issue_row_last;
  logic                          issue_block_last;

  assign shadow_ready = shadow_full_q | load_done;
  assign block_start = ~issuing_q & slot_valid_q[issue_slot_q] & ~slot_issue_done_q[issue_slot_q]
                     & act_full_q[issue_bank_q] & shadow_ready & ~parity_q
                     & ((issue_block_q != '0) | accumulator_free);
  assign issue_now = block_start | issuing_q;
  assign issue_this_row = block_start ? '0 : issue_next_row_q;
  assign issue_row_last = issue_this_row == slot_last_row_q[issue_slot_q];
  assign issue_block_last = issue_block_q == slot_last_block_q[issue_slot_q];

  // A load may start in the cycle that ends the previous one or swaps it in, so that
  // back-to-back blocks keep a period of 38 cycles.
  assign load_start = slot_valid_q[load_slot_q] & ~slot_load_done_q[load_slot_q] & wgt_full_q[load_bank_q]
                    & (~loading_q | load_done) & (block_start | ~shadow_ready);

  // DRAIN START
  // The drain waits until the job's last row has been written, LATENCY edges after its issue.
  logic                          flush_active_q;
  logic [FLUSH_WIDTH-1:0]        flush_count_q;
  logic                          flush_slot_q;
  logic                          job_end_q;
  logic                          job_nan_q;
  logic                          job_slot_free_q;
  logic                          job_active_q;

  assign accumulator_free = ~flush_active_q & ~drain_reading;
  assign drain_start = flush_active_q & (flush_count_q == '0) & ~drain_busy;
  assign drain_last_row = slot_last_row_q[flush_slot_q];

  // NEXT STATE
  logic [1:0]                    slot_valid_d;
  logic                          head_d;
  logic                          act_slot_d;
  logic [BLOCK_INDEX_WIDTH-1:0]  act_block_d;
  logic [SRAM_ADDR_WIDTH-1:0]    act_beat_d;
  logic                          act_bank_d;
  logic [1:0]                    act_full_d;
  logic [1:0]                    slot_act_done_d;
  logic                          wgt_slot_d;
  logic [BLOCK_INDEX_WIDTH-1:0]  wgt_block_d;
  logic [4:0]                    wgt_beat_d;
  logic                          wgt_bank_d;
  logic [1:0]                    wgt_full_d;
  logic [1:0]                    slot_wgt_done_d;

  always_comb begin
    slot_valid_d = slot_valid_q;
    head_d = head_q;
    if (job_start) begin
      slot_valid_d[tail] = 1'b1;
    end
    // The slot is freed a cycle after the last beat, so res_out_ready stops at the drain.
    if (job_end_q) begin
      slot_valid_d[head_q] = 1'b0;
      head_d = ~head_q;
    end
  end

  always_comb begin
    act_full_kept = act_full_q;
    slot_act_done_kept = slot_act_done_q;
    if (job_start) begin
      slot_act_done_kept[tail] = 1'b0;
    end
    if (issue_now && issue_row_last) begin
      act_full_kept[issue_bank_q] = 1'b0;
    end
  end

  assign act_turn = act_fire & act_beat_last;
  assign act_turn_slot = act_slot_q ^ act_block_last;
  assign act_ready_stay = ~selftest_active & slot_valid_d[act_slot_q] & ~slot_act_done_kept[act_slot_q]
                        & ~act_full_kept[act_bank_q];
  assign act_ready_turn = ~selftest_active & slot_valid_d[act_turn_slot] & ~slot_act_done_kept[act_turn_slot]
                        & ~act_full_kept[~act_bank_q];

  always_comb begin
    act_slot_d = act_slot_q;
    act_block_d = act_block_q;
    act_beat_d = act_beat_q;
    act_bank_d = act_bank_q;
    act_full_d = act_full_kept;
    slot_act_done_d = slot_act_done_kept;
    if (act_fire) begin
      act_beat_d = act_beat_q + 1'b1;
      if (act_beat_last) begin
        act_beat_d = '0;
        act_full_d[act_bank_q] = 1'b1;
        act_bank_d = ~act_bank_q;
        act_block_d = act_block_q + 1'b1;
        if (act_block_last) begin
          act_block_d = '0;
          slot_act_done_d[act_slot_q] = 1'b1;
          act_slot_d = ~act_slot_q;
        end
      end
    end
    if (selftest_active) begin
      act_beat_d = '0;
      act_bank_d = 1'b0;
      act_full_d = '0;
    end
  end

  always_comb begin
    wgt_full_kept = wgt_full_q;
    slot_wgt_done_kept = slot_wgt_done_q;
    if (job_start) begin
      slot_wgt_done_kept[tail] = 1'b0;
    end
    if (load_bank_free) begin
      wgt_full_kept[~load_bank_q] = 1'b0;
    end
  end

  assign wgt_turn = wgt_fire & (wgt_beat_q == 5'd31);
  assign wgt_turn_slot = wgt_slot_q ^ wgt_block_last;
  assign wgt_ready_stay = ~selftest_active & slot_valid_d[wgt_slot_q] & ~slot_wgt_done_kept[wgt_slot_q]
                        & ~wgt_full_kept[wgt_bank_q];
  assign wgt_ready_turn = ~selftest_active & slot_valid_d[wgt_turn_slot] & ~slot_wgt_done_kept[wgt_turn_slot]
                        & ~wgt_full_kept[~wgt_bank_q];

  always_comb begin
    wgt_slot_d = wgt_slot_q;
    wgt_block_d = wgt_block_q;
    wgt_beat_d = wgt_beat_q;
    wgt_bank_d = wgt_bank_q;
    wgt_full_d = wgt_full_kept;
    slot_wgt_done_d = slot_wgt_done_kept;
    if (wgt_fire) begin
      wgt_beat_d = wgt_beat_q + 1'b1;
      if (wgt_beat_q == 5'd31) begin
        wgt_full_d[wgt_bank_q] = 1'b1;
        wgt_bank_d = ~wgt_bank_q;
        wgt_block_d = wgt_block_q + 1'b1;
        if (wgt_block_last) begin
          wgt_block_d = '0;
          slot_wgt_done_d[wgt_slot_q] = 1'b1;
          wgt_slot_d = ~wgt_slot_q;
        end
      end
    end
    if (selftest_active) begin
      wgt_beat_d = '0;
      wgt_bank_d = 1'b0;
      wgt_full_d = '0;
    end
  end

  // JOB SLOT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      head_q <= 1'b0;
      slot_act_done_q <= '0;
      slot_wgt_done_q <= '0;
      slot_load_done_q <= '0;
      slot_issue_done_q <= '0;
      slot_nan_q <= '0;
      job_slot_free_q <= 1'b0;
      job_active_q <= 1'b0;
      job_end_q <= 1'b0;
      job_nan_q <= 1'b0;
    end else begin
      slot_valid_q <= slot_valid_d;
      head_q <= head_d;
      slot_act_done_q <= slot_act_done_d;
      slot_wgt_done_q <= slot_wgt_done_d;
      if (job_start) begin
        slot_load_done_q[tail] <= 1'b0;
        slot_issue_done_q[tail] <= 1'b0;
        slot_nan_q[tail] <= 1'b0;
      end
      if (load_start && load_block_last) begin
        slot_load_done_q[load_slot_q] <= 1'b1;
      end
      if (issue_now && issue_row_last && issue_block_last) begin
        slot_issue_done_q[issue_slot_q] <= 1'b1;
      end
      if (feed_nan) begin
        slot_nan_q[feed_nan_slot] <= 1'b1;
      end
      if (load_nan) begin
        slot_nan_q[loading_slot_q] <= 1'b1;
      end
      job_slot_free_q <= slot_valid_d != 2'b11;
      job_active_q <= slot_valid_d != 2'b00;
      job_end_q <= drain_last_taken;
      if (drain_last_taken) begin
        job_nan_q <= slot_nan_q[head_q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      slot_last_row_q[tail] <= ROW_INDEX_WIDTH'(job_rows - 1'b1);
      slot_last_block_q[tail] <= BLOCK_INDEX_WIDTH'(job_blocks - 1'b1);
      slot_act_fmt_q[tail] <= job_act_fmt;
      slot_wgt_fmt_q[tail] <= job_wgt_fmt;
    end
  end

  // FILL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_slot_q <= 1'b0;
      act_block_q <= '0;
      act_beat_q <= '0;
      act_bank_q <= 1'b0;
      act_full_q <= '0;
      act_ready_q <= 1'b0;
      wgt_slot_q <= 1'b0;
      wgt_block_q <= '0;
      wgt_beat_q <= '0;
      wgt_bank_q <= 1'b0;
      wgt_full_q <= '0;
      wgt_ready_q <= 1'b0;
    end else begin
      act_slot_q <= act_slot_d;
      act_block_q <= act_block_d;
      act_beat_q <= act_beat_d;
      act_bank_q <= act_bank_d;
      act_full_q <= act_full_d;
      act_ready_q <= act_turn ? act_ready_turn : act_ready_stay;
      wgt_slot_q <= wgt_slot_d;
      wgt_block_q <= wgt_block_d;
      wgt_beat_q <= wgt_beat_d;
      wgt_bank_q <= wgt_bank_d;
      wgt_full_q <= wgt_full_d;
      wgt_ready_q <= wgt_turn ? wgt_ready_turn : wgt_ready_stay;
    end
  end

  assign act_ready = act_ready_q;
  assign act_fill_bank = act_bank_q;
  assign act_fill_addr = act_beat_q;
  assign wgt_ready = wgt_ready_q;
  assign wgt_fill_bank = wgt_bank_q;
  assign wgt_fill_addr = wgt_beat_q;

  // LOAD REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_slot_q <= 1'b0;
      load_block_q <= '0;
      load_bank_q <= 1'b0;
      loading_q <= 1'b0;
      loading_slot_q <= 1'b0;
      shadow_full_q <= 1'b0;
    end else begin
      if (load_start) begin
        load_bank_q <= ~load_bank_q;
        loading_q <= 1'b1;
        loading_slot_q <= load_slot_q;
        load_block_q <= load_block_q + 1'b1;
        if (load_block_last) begin
          load_block_q <= '0;
          load_slot_q <= ~load_slot_q;
        end
      end
      if (load_done && !load_start) begin
        loading_q <= 1'b0;
      end
      if (block_start) begin
        shadow_full_q <= 1'b0;
      end else if (load_done) begin
        shadow_full_q <= 1'b1;
      end
      if (selftest_active) begin
        load_bank_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_done) begin
      shadow_weight_max_q <= load_weight_max;
    end
  end

  // ISSUE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_q <= 1'b0;
      issue_slot_q <= 1'b0;
      issue_block_q <= '0;
      issue_next_row_q <= '0;
      issuing_q <= 1'b0;
      issue_bank_q <= 1'b0;
      issue_valid_q <= 1'b0;
      issue_swap_q <= 1'b0;
    end else begin
      parity_q <= ~parity_q;
      issue_valid_q <= issue_now;
      issue_swap_q <= block_start;
      if (issue_now) begin
        issuing_q <= ~issue_row_last;
        issue_next_row_q <= issue_this_row + 1'b1;
        if (issue_row_last) begin
          issue_bank_q <= ~issue_bank_q;
          issue_block_q <= issue_block_q + 1'b1;
          if (issue_block_last) begin
            issue_block_q <= '0;
            issue_slot_q <= ~issue_slot_q;
          end
        end
      end
      if (selftest_active) begin
        issue_bank_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      issue_row_q <= issue_this_row;
      issue_first_q <= issue_block_q == '0;
      issue_row_slot_q <= issue_slot_q;
      issue_row_bank_q <= issue_bank_q;
      issue_format_q <= slot_act_fmt_q[issue_slot_q];
    end
    if (block_start) begin
      issue_weight_max_q <= shadow_full_q ? shadow_weight_max_q : load_weight_max;
    end
  end

  assign issue_valid = issue_valid_q;
  assign issue_row = issue_row_q;
  assign issue_bank = issue_row_bank_q;
  assign issue_swap = issue_swap_q;
  assign issue_first = issue_first_q;
  assign issue_weight_max = issue_weight_max_q;
  assign issue_slot = issue_row_slot_q;
  assign issue_format = issue_format_q;

  // FLUSH AND JOB END
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_active_q <= 1'b0;
      flush_count_q <= '0;
      flush_slot_q <= 1'b0;
    end else begin
      if (issue_now && issue_row_last && issue_block_last) begin
        flush_active_q <= 1'b1;
        flush_count_q <= FLUSH_WIDTH'(LATENCY);
        flush_slot_q <= issue_slot_q;
      end else if (drain_start) begin
        flush_active_q <= 1'b0;
      end else if (flush_count_q != '0) begin
        flush_count_q <= flush_count_q - 1'b1;
      end
    end
  end

  assign job_slot_free = job_slot_free_q;
  assign job_active = job_active_q;
  assign job_end = job_end_q;
  assign job_nan = job_nan_q;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) job_start |-> slot_valid_q != 2'b11);
  assert property (@(posedge clk) disable iff (!rst_n) selftest_active |-> slot_valid_q == 2'b00);
  assert property (@(posedge clk) disable iff (!rst_n) load_done |-> !shadow_full_q);

endmodule
