`timescale 1ns/1ps

package gemm_test_pkg;

  import gemm_model_pkg::*;
  import gemm_bench_pkg::*;
  import gemm_fault_pkg::*;

  // Where a test drops rst_n in an APB access.
  typedef enum {FALL_SETUP, FALL_ACCESS, FALL_WAIT} fall_place_t;

  class Tests extends Bench;

    function new(virtual gemm_inputs inputs, virtual gemm_outputs outputs, real period_ns);
      super.new(inputs, outputs, period_ns);
    endfunction

    // DIRECTED VECTORS

    task expect_prediction(Job job, input int row, input int column, input logic [15:0] value);
      if (job.expected[row * COLUMNS + column] !== value)
        fail($sformatf("model gives %h for job %0d row %0d column %0d, worked value %h",
                       job.expected[row * COLUMNS + column], job.id, row, column, value));
    endtask

    // Single blocks whose groups share one exponent lose no bit before the
    // drain, so the model must equal the rounded exact dot product.
    task model_vectors();
      Job   job;
      int   field;
      real  sum;
      logic [15:0] exact;
      logic [7:0]  code;
      logic        act_e5m2;
      logic        wgt_e5m2;

      for (int n = 0; n < 60; n++) begin
        act_e5m2 = random_bit();
        wgt_e5m2 = random_bit();
        job = new(2, 1, act_e5m2, wgt_e5m2);
        for (int r = 0; r < 2; r++) begin
          field = $urandom_range(field_limit(job.act_e5m2), 1);
          for (int k = 0; k < DEPTH; k++) begin
            code = make_code(job.act_e5m2, random_bit(), field, $urandom_range(7, 0));
            job.set_act(0, r, k, ($urandom_range(9, 0) == 0) ? 8'h00 : code);
          end
        end
        field = $urandom_range(field_limit(job.wgt_e5m2), 1);
        for (int c = 0; c < COLUMNS; c++)
          for (int k = 0; k < DEPTH; k++) begin
            code = make_code(job.wgt_e5m2, random_bit(), field, $urandom_range(7, 0));
            job.set_wgt(0, c, k, ($urandom_range(9, 0) == 0) ? 8'h80 : code);
          end
        job.predict();

        for (int r = 0; r < 2; r++)
          for (int c = 0; c < COLUMNS; c++) begin
            sum = 0.0;
            for (int k = 0; k < DEPTH; k++)
              sum += code_value(job.act[r * DEPTH + k], job.act_e5m2)
                   * code_value(job.wgt[c * DEPTH + k], job.wgt_e5m2);
            exact = real_to_bf16(sum);
            if (job.expected[r * COLUMNS + c] !== exact)
              fail($sformatf("model gives %h for row %0d column %0d of a single block, exact sum %g rounds to %h",
                             job.expected[r * COLUMNS + c], r, c, sum, exact));
          end
      end
    endtask

    function Job constant_job(int rows, int blocks, logic act_e5m2, logic wgt_e5m2,
                                        logic [7:0] act_code, logic [7:0] wgt_code);
      Job job;

      job = new(rows, blocks, act_e5m2, wgt_e5m2);
      foreach (job.act[i])
        job.act[i] = act_code;
      foreach (job.wgt[i])
        job.wgt[i] = wgt_code;
      return job;
    endfunction

    // Each job has a worked result that the model must give before the unit runs it.
    task directed_vectors();
      Job jobs[$];
      Job job;

      // 16 products of 1.0
      job = constant_job(2, 1, 0, 0, 8'h38, 8'h38);
      job.predict();
      expect_prediction(job, 0, 0, 16'h4180);
      expect_prediction(job, 1, 31, 16'h4180);
      jobs.push_back(job);

      // truncation: 1.875 x 2^-6 keeps 3 of its 240 after a shift of 6
      job = constant_job(2, 1, 0, 0, 8'h00, 8'h38);
      job.set_act(0, 0, 0, 8'h38);
      job.set_act(0, 0, 1, 8'h0f);
      job.predict();
      expect_prediction(job, 0, 5, 16'h3f83);
      expect_prediction(job, 1, 5, 16'h0000);
      jobs.push_back(job);

      // NaN taken as zero
      job = constant_job(2, 1, 0, 0, 8'h00, 8'h38);
      job.set_act(0, 0, 0, 8'h7f);
      job.set_act(0, 0, 1, 8'h38);
      job.set_act(0, 1, 0, 8'hff);
      job.predict();
      expect_prediction(job, 0, 9, 16'h3f80);
      expect_prediction(job, 1, 9, 16'h0000);
      if (job.nan_seen !== 1'b1)
        fail("model misses the NaN");
      jobs.push_back(job);

      // ties to even, down in column 0 and up in column 1, and a negative column 2
      job = constant_job(2, 1, 0, 0, 8'h00, 8'h00);
      for (int r = 0; r < 2; r++) begin
        job.set_act(0, r, 0, 8'h38);
        job.set_act(0, r, 1, 8'h28);
        job.set_act(0, r, 2, 8'h28);
      end
      job.set_wgt(0, 0, 0, 8'h38);
      job.set_wgt(0, 0, 1, 8'h08);
      job.set_wgt(0, 1, 0, 8'h38);
      job.set_wgt(0, 1, 1, 8'h08);
      job.set_wgt(0, 1, 2, 8'h10);
      job.set_wgt(0, 2, 0, 8'hb8);
      job.predict();
      expect_prediction(job, 0, 0, 16'h3f80);
      expect_prediction(job, 0, 1, 16'h3f82);
      expect_prediction(job, 1, 2, 16'hbf80);
      expect_prediction(job, 1, 3, 16'h0000);
      jobs.push_back(job);

      // E5M2 subnormal 2^-16
      job = constant_job(2, 1, 1, 1, 8'h80, 8'h00);
      job.set_act(0, 0, 0, 8'h01);
      for (int c = 0; c < COLUMNS; c++)
        job.set_wgt(0, c, 0, 8'h3c);
      job.predict();
      expect_prediction(job, 0, 17, 16'h3780);
      expect_prediction(job, 1, 17, 16'h0000);
      jobs.push_back(job);

      // one rescale after 11 blocks of 16 x 448 x 448, either sign
      job = constant_job(2, 11, 0, 0, 8'h7e, 8'h7e);
      for (int b = 0; b < 11; b++)
        for (int k = 0; k < DEPTH; k++)
          job.set_act(b, 1, k, 8'hfe);
      job.predict();
      expect_prediction(job, 0, 30, 16'h4c07);
      expect_prediction(job, 1, 30, 16'hcc07);
      jobs.push_back(job);

      // a larger block exponent shifts the old sums (row 0) or the partial (row 1)
      job = constant_job(2, 2, 0, 0, 8'h38, 8'h38);
      for (int k = 0; k < DEPTH; k++) begin
        job.set_act(1, 0, k, 8'h78);
        job.set_act(0, 1, k, 8'h78);
      end
      job.predict();
      expect_prediction(job, 0, 4, 16'h4580);
      expect_prediction(job, 1, 4, 16'h4580);
      jobs.push_back(job);

      foreach (jobs[i])
        run_job(jobs[i]);
    endtask

    // TESTS

    task test_workload();
      Job          jobs[3];
      logic [31:0] status;
      longint      steady_cycles;
      longint      b2b_cycles;
      real         macs_per_cycle;
      real         b2b_macs_per_cycle;

      phase_begin("workload");
      jobs[0] = new(512, 8, 0, 1);
      jobs[1] = new(512, 8, 1, 0);
      jobs[2] = new(512, 8, 0, 0);
      foreach (jobs[i]) begin
        jobs[i].fill(DATA_GROUPED);
        jobs[i].predict();
        offer(jobs[i]);
      end

      start_job(jobs[0]);
      start_job(jobs[1]);
      expect_status(PENDING, 1, "second job of the workload");
      wait_status(PENDING, 0, 2000, status);
      start_job(jobs[2]);
      expect_end(0);

      // Steady window: first beats of blocks 2 and 6 of the first job.
      steady_cycles = jobs[0].block_cycle[6] - jobs[0].block_cycle[2];
      macs_per_cycle = 4.0 * jobs[0].rows * COLUMNS * K / real'(steady_cycles);
      b2b_cycles = jobs[2].last_result_cycle - jobs[0].last_result_cycle;
      b2b_macs_per_cycle = real'(jobs[1].rows * jobs[1].blocks + jobs[2].rows * jobs[2].blocks)
                           * COLUMNS * K / real'(b2b_cycles);
      $display("steady window %0d cycles for 4 blocks of %0d rows, %0.4f of 32 x K",
               steady_cycles, jobs[0].rows, macs_per_cycle / (COLUMNS * K));
      $display("back-to-back window %0d cycles for 2 jobs, %0.4f of 32 x K",
               b2b_cycles, b2b_macs_per_cycle / (COLUMNS * K));
      $display("FIGURE macs_per_cycle %0.2f", macs_per_cycle);
      $display("FIGURE column_depth %0d", K);
      $display("FIGURE b2b_macs_per_cycle %0.2f", b2b_macs_per_cycle);
      $display("FIGURE cycles %0d", jobs[2].last_result_cycle - jobs[0].first_act_cycle);
      $display("FIGURE steady_start_ns %0.1f", jobs[0].block_time[2]);
      $display("FIGURE steady_end_ns %0.1f", jobs[0].block_time[6]);
      phase_end();
    endtask

    task test_formats();
      Job job;

      phase_begin("model_vectors");
      model_vectors();
      phase_end();

      phase_begin("directed_vectors");
      directed_vectors();
      phase_end();

      for (int f = 0; f < 4; f++) begin
        logic act_e5m2;
        logic wgt_e5m2;

        act_e5m2 = (f % 2 == 1);
        wgt_e5m2 = (f >= 2);
        phase_begin($sformatf("formats_%s_%s", act_e5m2 ? "e5m2" : "e4m3", wgt_e5m2 ? "e5m2" : "e4m3"));
        job = new(32, 3, act_e5m2, wgt_e5m2);
        job.fill(DATA_GROUPED);
        run_job(job);
        job = new(6, 2, act_e5m2, wgt_e5m2);
        job.fill(DATA_FINITE);
        run_job(job);
        phase_end();
      end
    endtask

    task test_blocks();
      Job first;
      Job second;

      phase_begin("rows2_blocks64");
      first = new(2, 64, 0, 0);
      first.fill(DATA_NARROW);
      run_job(first);
      phase_end();

      phase_begin("rows2_pending");
      first = new(2, 64, 1, 1);
      second = new(2, 64, 0, 1);
      first.fill(DATA_NARROW);
      second.fill(DATA_NARROW);
      first.predict();
      second.predict();
      start_job(first);
      start_job(second);
      expect_status(PENDING, 1, "second job of M = 2");
      expect_end(0);
      phase_end();

      phase_begin("rows30_blocks8");
      first = new(30, 8, 1, 0);
      first.fill(DATA_GROUPED);
      run_job(first);
      phase_end();

      phase_begin("rows34_blocks5");
      first = new(34, 5, 0, 1);
      first.fill(DATA_GROUPED);
      run_job(first);
      phase_end();
    endtask

    task test_overflow();
      Job first;
      Job second;

      phase_begin("rescale_positive");
      first = constant_job(2, 24, 0, 0, 8'h7e, 8'h7e);
      run_job(first);
      phase_end();

      phase_begin("rescale_negative");
      first = constant_job(4, 24, 0, 0, 8'h7e, 8'h7e);
      for (int b = 0; b < 24; b++) begin
        for (int r = 0; r < 2; r++)
          for (int k = 0; k < DEPTH; k++)
            first.set_act(b, r, k, 8'hfe);
        for (int c = 16; c < COLUMNS; c++)
          for (int k = 0; k < DEPTH; k++)
            first.set_wgt(b, c, k, 8'hfe);
      end
      run_job(first);
      phase_end();

      // Large lanes force the rescale on small lanes of the same row.
      phase_begin("rescale_mixed");
      first = new(4, 24, 1, 1);
      first.fill(DATA_GROUPED);
      for (int b = 0; b < 24; b++) begin
        for (int r = 0; r < 2; r++)
          for (int k = 0; k < DEPTH; k++)
            first.set_act(b, r, k, 8'h7b);
        for (int c = 0; c < 16; c++)
          for (int k = 0; k < DEPTH; k++)
            first.set_wgt(b, c, k, (c < 8) ? 8'h7b : 8'hfb);
      end
      run_job(first);
      phase_end();

      // Weight exponents swing between the ends of the E5M2 range from block
      // to block, and spread across the columns of a block.
      phase_begin("exponent_swings");
      first = new(32, 8, 0, 1);
      second = new(32, 8, 1, 1);
      first.fill_act(DATA_GROUPED);
      second.fill_act(DATA_GROUPED);
      for (int b = 0; b < 8; b++)
        for (int c = 0; c < COLUMNS; c++) begin
          int low;
          int center;

          low = (b % 2 == 0) ? 1 : 24;
          center = $urandom_range(low + 5, low);
          for (int k = 0; k < DEPTH; k++)
            first.set_wgt(b, c, k, random_finite(1, center - 1, center + 1));
        end
      for (int b = 0; b < 8; b++)
        for (int c = 0; c < COLUMNS; c++) begin
          int low;
          int center;

          low = (b % 2 == 0) ? 24 : 1;
          center = $urandom_range(low + 5, low);
          for (int k = 0; k < DEPTH; k++)
            second.set_wgt(b, c, k, random_finite(1, center - 1, center + 1));
        end
      first.predict();
      second.predict();
      start_job(first);
      start_job(second);
      expect_end(first.nan_seen | second.nan_seen);
      phase_end();
    endtask

    // Each job of the chain is held at its last result beat until the next one
    // has taken its operands, so the next job loads and computes while the
    // first is still in flight. After each end the results stop again, and
    // STATUS shows that job's NAN_SEEN alone before the job after next starts.
    task nan_chain(Job jobs[$]);
      logic [31:0] status;
      int          waited;

      foreach (jobs[i])
        jobs[i].predict();
      start_job(jobs[0]);
      if (jobs.size() > 1)
        start_job(jobs[1]);

      foreach (jobs[i]) begin
        gate_after_job = jobs[i].id;
        gate_after_beats = jobs[i].result_beats() - 1;
        result_gate = 0;
        waited = 0;
        while (jobs[i].results_taken < gate_after_beats && waited < 20000) begin
          @(posedge inputs.clk);
          waited++;
        end
        if (i + 1 < jobs.size()) begin
          while ((jobs[i + 1].act_taken < jobs[i + 1].act_beats()
                  || jobs[i + 1].wgt_taken < jobs[i + 1].wgt_beats()) && waited < 20000) begin
            @(posedge inputs.clk);
            waited++;
          end
          idle(300);
        end

        gate_after_beats = -1;
        result_gate = 0;
        waited = 0;
        while (!jobs[i].ended && waited < 20000) begin
          @(posedge inputs.clk);
          waited++;
        end
        if (!jobs[i].ended)
          fail($sformatf("%s did not end", jobs[i].describe()));
        wait_status(DONE, 1, 20, status);
        if (status[NAN_SEEN] !== jobs[i].nan_seen)
          fail($sformatf("NAN_SEEN is %b after job %0d, expected %b (STATUS %h)", status[NAN_SEEN],
                         jobs[i].id, jobs[i].nan_seen, status));
        if (status[BUSY] !== (i + 1 < jobs.size()) || status[PENDING] !== 1'b0)
          fail($sformatf("STATUS %h after job %0d", status, jobs[i].id));
        write_register(ADDR_STATUS, 32'h24);
        read_status(status);
        if (status[DONE] !== 1'b0 || status[NAN_SEEN] !== 1'b0)
          fail($sformatf("DONE or NAN_SEEN did not clear after job %0d (STATUS %h)", jobs[i].id, status));
        if (i + 2 < jobs.size())
          start_job(jobs[i + 2]);
      end

      gate_after_job = -1;
      result_gate = 0;
      wait_status(BUSY, 0, 20, status);
    endtask

    task test_special();
      Job job;
      Job chain[$];

      phase_begin("nan_activation");
      job = new(16, 2, 0, 0);
      job.fill_act(DATA_SPECIAL);
      job.fill_wgt(DATA_GROUPED);
      job.set_act(1, 5, 3, 8'h7f);
      run_job(job);
      phase_end();

      phase_begin("infinity_weight");
      job = new(16, 2, 1, 1);
      job.fill(DATA_GROUPED);
      job.set_wgt(0, 7, 2, 8'h7c);
      job.set_wgt(1, 20, 9, 8'hfc);
      job.set_wgt(1, 21, 0, 8'hfd);
      run_job(job);
      phase_end();

      phase_begin("nan_last_column");
      job = new(8, 3, 1, 0);
      job.fill(DATA_GROUPED);
      job.set_wgt(2, 31, 15, 8'hff);
      run_job(job);
      phase_end();

      // Jobs whose only special code sits at one element of the group, each element
      // in turn, so every element's detector must raise NAN_SEEN on its own.
      phase_begin("special_each_element");
      for (int k = 0; k < DEPTH; k++) begin
        job = new(2, 1, k % 2, 1 - k % 2);
        job.fill(DATA_GROUPED);
        job.set_act(0, k % 2, k, k % 2 ? 8'h7c : 8'h7f);
        run_job(job);
        job = new(2, 1, 1 - k % 2, k % 2);
        job.fill(DATA_GROUPED);
        job.set_wgt(0, 2 * k + 1, k, k % 2 ? 8'hfd : 8'hff);
        run_job(job);
      end
      phase_end();

      phase_begin("clean_after_nan");
      job = new(8, 2, 0, 1);
      job.fill(DATA_GROUPED);
      run_job(job);
      phase_end();

      phase_begin("subnormal");
      job = new(16, 2, 0, 0);
      job.fill(DATA_SUBNORMAL);
      run_job(job);
      job = new(16, 2, 1, 1);
      job.fill(DATA_SUBNORMAL);
      run_job(job);
      job = new(16, 2, 0, 1);
      job.fill_act(DATA_SUBNORMAL);
      job.fill_wgt(DATA_GROUPED);
      run_job(job);
      phase_end();

      // NaN jobs and clean jobs alternate, and a NaN is seen only in the part
      // of a job that runs while the job before it is still in flight.
      phase_begin("nan_per_job");
      chain.delete();
      job = new(16, 2, 0, 0);
      job.fill(DATA_GROUPED);
      job.set_wgt(1, 9, 4, 8'h7f);
      chain.push_back(job);
      job = new(32, 2, 0, 0);
      job.fill(DATA_GROUPED);
      chain.push_back(job);
      job = new(8, 1, 0, 1);
      job.fill(DATA_GROUPED);
      job.set_act(0, 0, 3, 8'hff);
      chain.push_back(job);
      job = new(16, 2, 1, 0);
      job.fill(DATA_GROUPED);
      job.set_wgt(0, 0, 0, 8'h7f);
      chain.push_back(job);
      job = new(8, 1, 1, 1);
      job.fill(DATA_GROUPED);
      job.set_wgt(0, 31, 15, 8'h7c);
      chain.push_back(job);
      job = new(8, 2, 0, 1);
      job.fill(DATA_GROUPED);
      chain.push_back(job);
      nan_chain(chain);
      phase_end();

      phase_begin("zero_groups");
      job = new(8, 3, 0, 1);
      job.fill(DATA_GROUPED);
      for (int k = 0; k < DEPTH; k++) begin
        for (int r = 0; r < 8; r++)
          job.set_act(1, r, k, 8'h00);
        for (int r = 0; r < 4; r++)
          job.set_act(2, r, k, 8'h80);
        for (int c = 0; c < 8; c++)
          job.set_wgt(0, c, k, 8'h00);
        for (int c = 0; c < COLUMNS; c++)
          job.set_wgt(2, c, k, 8'h80);
      end
      run_job(job);
      job = new(4, 2, 1, 0);
      job.fill(DATA_ZERO);
      run_job(job);
      phase_end();
    endtask

    // Keeps at most two jobs in flight, starting the next one as soon as
    // PENDING reads 0.
    task run_stream(input int count, input bit early_offer);
      Job          jobs[$];
      Job          job;
      logic [31:0] status;
      logic        nan;
      logic        act_e5m2;
      logic        wgt_e5m2;

      for (int i = 0; i < count; i++) begin
        act_e5m2 = random_bit();
        wgt_e5m2 = random_bit();
        job = new(2 * $urandom_range(24, 1), $urandom_range(4, 1), act_e5m2, wgt_e5m2);
        job.fill(($urandom_range(3, 0) == 0) ? DATA_SPECIAL : DATA_GROUPED);
        job.predict();
        jobs.push_back(job);
        $display("  %s", job.describe());
      end

      foreach (jobs[i]) begin
        if (early_offer && $urandom_range(1, 0) == 1)
          offer(jobs[i]);
        if (i > 0)
          wait_status(PENDING, 0, 1000, status);
        start_job(jobs[i]);
      end
      nan = 0;
      foreach (jobs[i])
        if (jobs[i].nan_seen)
          nan = 1;
      expect_end(nan);
    endtask

    task test_stalls();
      phase_begin("stalls_results");
      ready_percent = $urandom_range(80, 20);
      ready_burst = 8;
      run_stream(6, 0);
      phase_end();

      phase_begin("stalls_operands");
      ready_percent = 100;
      ready_burst = 0;
      gap_percent = $urandom_range(60, 20);
      run_stream(6, 0);
      phase_end();

      phase_begin("stalls_both");
      ready_percent = $urandom_range(70, 30);
      ready_burst = 16;
      gap_percent = $urandom_range(50, 10);
      run_stream(6, 1);
      phase_end();

      ready_percent = 100;
      ready_burst = 0;
      gap_percent = 0;
    endtask

    // After a core reset: no job survives, and a fresh job whose beats wait
    // at the ports takes its first beat on the first edge with ready high.
    // CORE_RESET falls on the fourth pclk edge after the release. A read that
    // completes by the third edge must still see it high, and one that starts
    // two cycles after the fourth must see it low.
    // CORE_RESET rises at the second pclk edge after rst_n falls, so the first read
    // starts after two edges.
    task wait_core_reset_end(output logic [31:0] status);
      repeat (2) @(posedge inputs.pclk);
      for (int i = 0; i < 20; i++) begin
        read_status(status);
        if (status[CORE_RESET] === 1'b0) begin
          if (apb_completed_at - core_released_at < 30.0)
            fail($sformatf("CORE_RESET low %0.1f ns after the core reset release",
                           apb_completed_at - core_released_at));
          return;
        end
        if (apb_completed_at - core_released_at > 80.0) begin
          fail($sformatf("CORE_RESET still high %0.1f ns after the core reset release",
                         apb_completed_at - core_released_at));
          return;
        end
      end
      fail("CORE_RESET never fell");
    endtask

    task after_core_reset(Job aborted);
      Job          next;
      logic [31:0] status;

      next = new(32, 2, 1, 0);
      next.fill(DATA_GROUPED);
      next.predict();
      offer(next);

      wait_core_reset_end(status);
      if (status[BUSY] !== 1'b0 || status[PENDING] !== 1'b0 || status[DONE] !== 1'b0)
        fail($sformatf("STATUS %h after the core reset, expected BUSY, PENDING and DONE low", status));
      if (aborted != null && aborted.ended)
        fail($sformatf("aborted job %0d ended", aborted.id));

      idle(200);
      expect_status(DONE, 0, "no end event for the aborted job");
      configure(next);
      write_start(next);
      expect_end(next.nan_seen);
    endtask

    task test_core_reset();
      Job          first;
      Job          second;
      Job          probe;
      logic [31:0] status;

      phase_begin("core_reset_in_transfer");
      first = new(32, 3, 0, 1);
      first.fill(DATA_GROUPED);
      first.predict();
      start_job(first);
      while (first.act_taken < 10)
        @(posedge inputs.clk);
      core_reset_before_edge();
      repeat (2) @(posedge inputs.pclk);
      read_status(status);
      if (status[CORE_RESET] !== 1'b1)
        fail($sformatf("CORE_RESET low during the core reset (STATUS %h)", status));
      expect_register(ADDR_JOB_ROWS, 32);
      probe = new(32, 3, 0, 1);
      write_start(probe, 0);
      write_selftest(0);
      #3.3;
      release_core();
      after_core_reset(first);
      phase_end();

      phase_begin("core_reset_in_compute");
      first = new(32, 3, 1, 1);
      first.fill(DATA_GROUPED);
      first.predict();
      start_job(first);
      while (first.act_taken < first.act_beats() || first.wgt_taken < first.wgt_beats())
        @(posedge inputs.clk);
      idle(8);
      if (first.results_taken != 0)
        $display("note: results of job %0d began before the core reset", first.id);
      #0.21;
      inputs.rst_n = 0;
      #5.3;
      release_core();
      after_core_reset(first);
      phase_end();

      phase_begin("core_reset_in_drain");
      first = new(32, 2, 0, 0);
      first.fill(DATA_GROUPED);
      first.predict();
      start_job(first);
      while (first.results_taken < 20)
        @(posedge inputs.clk);
      core_reset_before_edge();
      #4.1;
      release_core();
      after_core_reset(first);
      phase_end();

      phase_begin("core_reset_pending");
      first = new(16, 2, 0, 1);
      second = new(16, 2, 1, 0);
      first.fill(DATA_GROUPED);
      second.fill(DATA_GROUPED);
      start_job(first);
      start_job(second);
      while (first.act_taken < 4)
        @(posedge inputs.clk);
      #0.47;
      inputs.rst_n = 0;
      #3.0;
      release_core();
      after_core_reset(second);
      phase_end();

      // A 3 ns pulse right after the start write, between two pclk edges.
      phase_begin("core_reset_short");
      first = new(8, 1, 0, 0);
      first.fill(DATA_GROUPED);
      configure(first);
      offer(first);
      fork
        write_start(first);
        begin
          do
            @(posedge inputs.pclk);
          while (!(inputs.apb_psel && inputs.apb_penable && outputs.apb_pready && inputs.apb_pwrite && inputs.apb_paddr == ADDR_CTRL));
          #1.0;
          inputs.rst_n = 0;
          #3.0;
          release_core();
        end
      join
      repeat (2) @(posedge inputs.pclk);
      read_status(status);
      if (status[CORE_RESET] !== 1'b1)
        fail($sformatf("CORE_RESET missed the short pulse (STATUS %h)", status));
      after_core_reset(first);
      phase_end();

      phase_begin("selftest_core_reset");
      write_selftest(1);
      idle(600);
      #0.29;
      inputs.rst_n = 0;
      #5.0;
      release_core();
      wait_core_reset_end(status);
      if (status[BUSY] !== 1'b0 || status[SELFTEST_RUN] !== 1'b0 || status[DONE] !== 1'b0
          || status[SELFTEST_VALID] !== 1'b0)
        fail($sformatf("STATUS %h after a core reset during the self-test", status));
      after_core_reset(null);
      phase_end();
    endtask

    // Keeps reading STATUS until the job ends: BUSY stays high all along, and
    // DONE stays low when no other job can end first.
    task watch_job(Job job, input bit done_low);
      logic [31:0] status;
      int          reads;

      reads = 0;
      while (!job.ended && reads < 2000) begin
        read_status(status);
        reads++;
        if (!job.ended && (status[BUSY] !== 1'b1 || (done_low && status[DONE] !== 1'b0)))
          fail($sformatf("STATUS %h while job %0d runs", status, job.id));
      end
    endtask

    task test_apb_reset();
      Job          first;
      Job          second;
      Job          probe;
      logic [31:0] status;
      realtime     released_at;
      int          reads;

      phase_begin("apb_reset_in_job");
      first = new(32, 3, 1, 1);
      first.fill(DATA_GROUPED);
      first.predict();
      start_job(first);
      while (first.act_taken < 8)
        @(posedge inputs.clk);
      #2.2;
      inputs.presetn = 0;
      fork
        begin
          #30.7;
          inputs.presetn = 1;
          released_at = $realtime;
        end
        begin
          #2.0;
          write_register(ADDR_JOB_ROWS, 20);
        end
      join
      if (apb_completed_at < released_at)
        fail("APB write completed during the APB reset");
      if (apb_completed_at > released_at + 40.0)
        fail($sformatf("first APB access completed %0.1f ns after the release", apb_completed_at - released_at));
      expect_register(ADDR_JOB_ROWS, 20);
      expect_register(ADDR_JOB_BLOCKS, 1);
      expect_register(ADDR_JOB_FORMAT, 0);
      read_status(status);
      if (!first.ended && (status[BUSY] !== 1'b1 || status[DONE] !== 1'b0 || status[NAN_SEEN] !== 1'b0))
        fail($sformatf("STATUS %h after the APB reset with a job running", status));
      probe = new(20, 1, 0, 0);
      write_start(probe, 0);
      write_selftest(0);
      watch_job(first, 1);
      wait_results();
      wait_status(DONE, 1, 20, status);
      expect_end(first.nan_seen);
      probe.fill(DATA_GROUPED);
      run_job(probe);
      phase_end();

      phase_begin("apb_reset_pending");
      first = new(16, 3, 0, 1);
      second = new(16, 2, 1, 0);
      first.fill(DATA_GROUPED);
      second.fill(DATA_GROUPED);
      first.predict();
      second.predict();
      start_job(first);
      start_job(second);
      while (first.act_taken < 4)
        @(posedge inputs.clk);
      #1.9;
      inputs.presetn = 0;
      #21.0;
      inputs.presetn = 1;
      probe = new(2, 1, 0, 0);
      write_start(probe, 0);
      watch_job(first, 1);
      watch_job(second, 0);
      expect_end(first.nan_seen | second.nan_seen);
      phase_end();

      phase_begin("apb_reset_idle");
      first = new(6, 3, 1, 1);
      first.fill(DATA_GROUPED);
      first.predict();
      start_job(first);
      wait_results();
      wait_status(DONE, 1, 20, status);
      #3.1;
      inputs.presetn = 0;
      #15.0;
      inputs.presetn = 1;
      expect_register(ADDR_STATUS, 0);
      expect_register(ADDR_JOB_ROWS, 2);
      expect_register(ADDR_JOB_BLOCKS, 1);
      expect_register(ADDR_JOB_FORMAT, 0);
      if (outputs.done !== 1'b0)
        fail("done port high after the APB reset");
      probe = new(4, 2, 0, 0);
      probe.fill(DATA_GROUPED);
      probe.predict();
      offer(probe);
      idle(300);
      configure(probe);
      write_start(probe);
      expect_end(probe.nan_seen);
      phase_end();

      // The self-test outlives the APB reset. Its end finds no start outstanding
      // at the APB side, so it must leave DONE and the result as the reset left them.
      phase_begin("apb_reset_selftest");
      write_selftest(1);
      idle(SELFTEST_CYCLES / 3);
      #2.2;
      inputs.presetn = 0;
      #30.7;
      inputs.presetn = 1;
      read_status(status);
      if (status[BUSY] !== 1'b1 || status[DONE] !== 1'b0 || status[SELFTEST_VALID] !== 1'b0)
        fail($sformatf("STATUS %h after the APB reset during the self-test", status));
      probe = new(2, 1, 0, 0);
      write_start(probe, 0);
      write_selftest(0);
      reads = 0;
      do begin
        read_status(status);
        reads++;
        if (status[DONE] !== 1'b0 || status[SELFTEST_VALID] !== 1'b0 || outputs.done !== 1'b0)
          fail($sformatf("STATUS %h while the self-test that outlived the APB reset runs", status));
        if (status[BUSY] === 1'b1 && reads % 100 == 50) begin
          write_start(probe, 0);
          write_selftest(0);
        end
      end while (status[BUSY] === 1'b1 && reads < SELFTEST_READS);
      if (status[BUSY] !== 1'b0)
        fail("BUSY never fell after the self-test that outlived the APB reset");
      idle(100);
      read_status(status);
      if (status[DONE] !== 1'b0 || status[SELFTEST_VALID] !== 1'b0 || status[SELFTEST_FAIL] !== 1'b0
          || outputs.done !== 1'b0)
        fail($sformatf("STATUS %h after the end of the self-test that outlived the APB reset", status));
      expect_register(ADDR_SELFTEST_RESULT, 0);
      probe = new(6, 2, 1, 0);
      probe.fill(DATA_GROUPED);
      run_job(probe);
      run_selftest(0);
      phase_end();
    endtask

    // APB RESET OVER JOB ENDS
    // presetn falls once the first result beat of the first job is offered, and
    // the results go on being taken, so every job ends while presetn is low. It
    // is released distance_ns after the last job's last beat was taken (20 pclk
    // cycles after it when distance_ns is 0), and STATUS is read eight pclk
    // cycles after the release. The ends must have set DONE and, when a job saw
    // a NaN or an infinity, NAN_SEEN, with the unit idle again.
    task apb_reset_over_ends(Job jobs[$], input real distance_ns);
      logic [31:0] status;
      logic        nan;
      realtime     fell_at;
      realtime     released_at;
      int          waited;
      Job          last;

      nan = 0;
      foreach (jobs[i]) begin
        jobs[i].predict();
        nan |= jobs[i].nan_seen;
      end
      last = jobs[jobs.size() - 1];
      // The operands wait until every start is accepted, so all the jobs are in
      // flight when presetn falls.
      foreach (jobs[i])
        start_job(jobs[i], 1, 0);
      if (jobs.size() > 1)
        expect_status(PENDING, 1, "second job before the APB reset");
      foreach (jobs[i])
        offer(jobs[i]);

      waited = 0;
      while (outputs.res_out_valid !== 1'b1 && waited < 5000) begin
        @(posedge inputs.clk);
        waited++;
      end
      #0.17;
      inputs.presetn = 0;
      fell_at = $realtime;
      if (jobs[0].results_taken > 1 || outputs.res_out_valid !== 1'b1)
        fail($sformatf("presetn fell after %0d result beats of job %0d, expected at the first",
                       jobs[0].results_taken, jobs[0].id));

      waited = 0;
      while (!last.ended && waited < 5000) begin
        @(posedge inputs.clk);
        waited++;
      end
      if (!last.ended)
        fail($sformatf("%s did not end in the APB reset", last.describe()));
      if (distance_ns == 0.0) begin
        repeat (20) @(posedge inputs.pclk);
        #2.3;
      end else if (last.last_result_time + distance_ns > $realtime) begin
        #(last.last_result_time + distance_ns - $realtime);
      end
      inputs.presetn = 1;
      released_at = $realtime;
      if (last.last_result_time < fell_at)
        fail("the last result beat was taken before presetn fell");

      repeat (8) @(posedge inputs.pclk);
      read_status(status);
      $display("  %0d job(s) ended in the APB reset, the last %0.1f ns before the release: STATUS %h, done %b",
               jobs.size(), released_at - last.last_result_time, status, outputs.done);
      if (status[DONE] !== 1'b1 || status[NAN_SEEN] !== nan || status[BUSY] !== 1'b0
          || status[PENDING] !== 1'b0 || outputs.done !== 1'b1)
        fail($sformatf("STATUS %h, done %b after %0d job end(s) in the APB reset, the last %0.1f ns before the release: expected DONE 1, NAN_SEEN %b, BUSY 0, PENDING 0, done 1",
                       status, outputs.done, jobs.size(), released_at - last.last_result_time, nan));
      write_register(ADDR_STATUS, 32'h24);
      idle(100);
      read_status(status);
      if (status[DONE] !== 1'b0 || status[NAN_SEEN] !== 1'b0 || status[BUSY] !== 1'b0 || outputs.done !== 1'b0)
        fail($sformatf("STATUS %h (done %b) after DONE and NAN_SEEN were cleared", status, outputs.done));
    endtask

    task test_apb_reset_end();
      Job  jobs[$];
      Job  first;
      Job  second;
      real distances[5];

      // 0 stands for 20 pclk cycles.
      distances = '{0.0, 10.0, 60.0, 200.0, 30.0};

      // JOB_ROWS 4, JOB_BLOCKS 1, E4M3, two activation beats with one 0xFF.
      phase_begin("apb_reset_end_running");
      foreach (distances[i]) begin
        first = new(4, 1, 0, 0);
        first.fill(DATA_GROUPED);
        if (i != 2)
          first.set_act(0, 1, 5, 8'hff);
        jobs = '{first};
        apb_reset_over_ends(jobs, distances[i]);
      end
      phase_end();

      // A running and a pending job, the NaN or infinity in the first, the
      // second, neither, the first again, then the second.
      phase_begin("apb_reset_end_pending");
      foreach (distances[i]) begin
        first = new(4, 1, 0, 0);
        second = new(4, 1, 1, 1);
        first.fill(DATA_GROUPED);
        second.fill(DATA_GROUPED);
        if (i == 0 || i == 3)
          first.set_act(0, 2, 9, 8'hff);
        if (i == 1 || i == 4)
          second.set_wgt(0, 17, 3, 8'h7c);
        jobs = '{first, second};
        apb_reset_over_ends(jobs, distances[i]);
      end
      phase_end();
    endtask

    // CORE RESET INSIDE AN APB ACCESS
    int ghost_long = 0;    // starts accepted after rst_n fell, long reset
    int ghost_short = 0;   // and with a short pulse

    // Runs one APB access and drops rst_n before_ns ahead of a rising pclk edge:
    // the edge that ends the setup phase, the first edge of the access phase, or
    // the edge that ends the wait cycle after the first wait edge. All APB inputs
    // are held from the fall to that edge, and apb_pready, apb_pslverr and
    // apb_prdata must keep their values. pulse_ns > 0 releases rst_n that long
    // after the fall, before or after the edge, and 0 leaves it low. Returns the response and the number of the
    // pclk edge, counted from the fall, that completed the access.
    task access_core_reset(input logic write, input logic [11:0] address, input logic [31:0] data,
                           input fall_place_t place, input real before_ns, input real pulse_ns,
                           input string what, output logic [31:0] read_data, output logic error,
                           output int edge_number);
      logic [33:0] at_fall;
      logic [33:0] at_edge;
      realtime     fell_at;

      fork
        apb_access(write, address, data, read_data, error);
        begin
          @(negedge inputs.pclk);    // setup phase driven
          if (place != FALL_SETUP) begin
            @(negedge inputs.pclk);  // access phase driven
            if (place == FALL_WAIT) begin
              @(posedge inputs.pclk);
              #0.1;
              if (!apb_busy)
                fail($sformatf("%s: the access had no wait state", what));
              #4.9;
            end
          end
          #(5.0 - before_ns);
          at_fall = {outputs.apb_pready, outputs.apb_pslverr, outputs.apb_prdata};
          fell_at = $realtime;
          inputs.rst_n = 0;
          if (pulse_ns > 0.0 && pulse_ns < before_ns - 0.01) begin
            #(pulse_ns);
            release_core();
            #(before_ns - 0.01 - pulse_ns);
          end else begin
            #(before_ns - 0.01);
          end
          at_edge = {outputs.apb_pready, outputs.apb_pslverr, outputs.apb_prdata};
          if (at_edge !== at_fall)
            fail($sformatf("%s: rst_n fell %0.0f ps before the pclk edge and apb_pready %b -> %b, apb_pslverr %b -> %b, apb_prdata %h -> %h before the edge",
                           what, before_ns * 1000.0, at_fall[33], at_edge[33], at_fall[32], at_edge[32],
                           at_fall[31:0], at_edge[31:0]));
          if (pulse_ns > 0.0 && pulse_ns >= before_ns - 0.01) begin
            #(pulse_ns - before_ns + 0.01);
            release_core();
          end
        end
      join
      edge_number = $rtoi((apb_completed_at - fell_at - before_ns) / 10.0 + 0.5) + 1;
    endtask

    function string reset_kind(input real pulse_ns);
      if (pulse_ns > 0.0)
        return $sformatf("%0.0f ns pulse", pulse_ns);
      return "long reset";
    endfunction

    // A long core reset is held ten pclk cycles, and CORE_RESET must read 1 in it.
    task hold_core_reset(input string what);
      logic [31:0] status;

      repeat (2) @(posedge inputs.pclk);
      read_status(status);
      if (status[CORE_RESET] !== 1'b1)
        fail($sformatf("%s: CORE_RESET low in a long core reset (STATUS %h)", what, status));
      repeat (5) @(posedge inputs.pclk);
      #3.1;
      release_core();
    endtask

    // Once CORE_RESET falls no job or self-test is left, BUSY and PENDING read 0,
    // and no end comes later, so DONE stays 0: also for a start that the unit
    // accepted after rst_n fell. A fresh job then runs as usual, so no start
    // reached the core and took its operands.
    task after_core_reset_access(input string what, input bit accepted, input bit run_next);
      logic [31:0] status;
      Job          next;
      string       note;

      note = accepted ? ", with a start accepted after rst_n fell" : "";
      wait_core_reset_end(status);
      if (status[BUSY] !== 1'b0 || status[PENDING] !== 1'b0 || status[DONE] !== 1'b0
          || status[SELFTEST_RUN] !== 1'b0 || status[SELFTEST_VALID] !== 1'b0 || outputs.done !== 1'b0)
        fail($sformatf("%s: STATUS %h (done %b) once CORE_RESET fell%s", what, status, outputs.done, note));
      idle(300);
      read_status(status);
      if (status[BUSY] !== 1'b0 || status[PENDING] !== 1'b0 || status[DONE] !== 1'b0
          || status[SELFTEST_VALID] !== 1'b0 || outputs.done !== 1'b0)
        fail($sformatf("%s: STATUS %h (done %b) 300 cycles after CORE_RESET fell%s", what, status,
                       outputs.done, note));
      if (run_next) begin
        next = new(2, 1, 0, 1);
        next.fill(DATA_GROUPED);
        run_job(next);
      end
    endtask

    // Job start (M 8, B 2) accepted, and at once a second start, which waits with
    // apb_pready low for the handshake. rst_n falls in a wait cycle.
    task core_reset_in_wait(input real before_ns, input real pulse_ns);
      Job          first;
      logic [31:0] unused;
      logic        error;
      int          edge_number;
      string       what;

      what = $sformatf("start in a wait cycle, rst_n %0.0f ps before the edge, %s", before_ns * 1000.0,
                       reset_kind(pulse_ns));
      first = new(8, 2, 0, 0);
      first.fill(DATA_GROUPED);
      first.predict();
      start_job(first);
      access_core_reset(1, ADDR_CTRL, 32'h1, FALL_WAIT, before_ns, pulse_ns, what, unused, error, edge_number);
      $display("  %s: completed at pclk edge %0d after the fall, pslverr %b", what, edge_number, error);
      if (edge_number < 2)
        fail($sformatf("%s: completed at the first pclk edge after rst_n fell", what));
      if (error !== 1'b1)
        fail($sformatf("%s: accepted at pclk edge %0d after the fall, expected refused", what, edge_number));
      if (pulse_ns == 0.0)
        hold_core_reset(what);
      after_core_reset_access(what, error === 1'b0, 1);
    endtask

    // A job start (ctrl 1) or self-test start (ctrl 2) with the handshake idle,
    // so without wait states, while the unit is idle or runs one job. rst_n falls
    // in its setup or access phase. The start may be accepted at the first or
    // second edge after the fall, before CORE_RESET reads 1, and must then be
    // dropped; from the fourth it must be refused.
    task core_reset_in_start(input logic [31:0] ctrl, input fall_place_t place, input real before_ns,
                             input real pulse_ns, input bit job_running);
      Job          first;
      logic [31:0] unused;
      logic        error;
      int          edge_number;
      string       what;

      if (ctrl == 1)
        what = "job start";
      else
        what = "self-test start";
      if (job_running)
        what = {what, " behind a running job"};
      if (place == FALL_SETUP)
        what = $sformatf("%s, rst_n %0.0f ps before the setup edge", what, before_ns * 1000.0);
      else
        what = $sformatf("%s, rst_n %0.0f ps before the access edge", what, before_ns * 1000.0);
      what = {what, ", ", reset_kind(pulse_ns)};
      if (job_running) begin
        first = new(8, 2, 1, 0);
        first.fill(DATA_GROUPED);
        first.predict();
        start_job(first);
        idle(150);
      end else begin
        write_register(ADDR_JOB_ROWS, 8);
        write_register(ADDR_JOB_BLOCKS, 2);
        write_register(ADDR_JOB_FORMAT, 0);
      end
      access_core_reset(1, ADDR_CTRL, ctrl, place, before_ns, pulse_ns, what, unused, error, edge_number);
      $display("  %s: completed at pclk edge %0d after the fall, pslverr %b", what, edge_number, error);
      if (edge_number != (place == FALL_SETUP ? 2 : 1))
        fail($sformatf("%s: completed at pclk edge %0d after the fall, expected no wait state", what,
                       edge_number));
      if (error === 1'b0) begin
        if (edge_number >= 4)
          fail($sformatf("%s: accepted at pclk edge %0d after the fall", what, edge_number));
        if (pulse_ns > 0.0)
          ghost_short++;
        else
          ghost_long++;
      end
      if (pulse_ns == 0.0)
        hold_core_reset(what);
      after_core_reset_access(what, error === 1'b0, 1);
    endtask

    // A STATUS read with rst_n falling in its access phase.
    task core_reset_in_read(input real before_ns, input real pulse_ns);
      logic [31:0] status;
      logic        error;
      int          edge_number;
      string       what;

      what = $sformatf("STATUS read, rst_n %0.0f ps before the access edge, %s", before_ns * 1000.0,
                       reset_kind(pulse_ns));
      access_core_reset(0, ADDR_STATUS, 0, FALL_ACCESS, before_ns, pulse_ns, what, status, error, edge_number);
      $display("  %s: STATUS %h at pclk edge %0d after the fall", what, status, edge_number);
      if (error !== 1'b0 || edge_number != 1)
        fail($sformatf("%s: pslverr %b at pclk edge %0d after the fall", what, error, edge_number));
      if (pulse_ns == 0.0)
        hold_core_reset(what);
      after_core_reset_access(what, 0, 0);
    endtask

    task test_core_reset_apb();
      real offsets[4];

      offsets = '{0.05, 0.3, 1.0, 2.0};

      phase_begin("core_reset_apb_wait");
      foreach (offsets[i])
        core_reset_in_wait(offsets[i], 0.0);
      core_reset_in_wait(1.0, 3.0);
      phase_end();

      phase_begin("core_reset_apb_start");
      foreach (offsets[i])
        core_reset_in_start(1, FALL_ACCESS, offsets[i], 0.0, 0);
      foreach (offsets[i])
        core_reset_in_start(1, FALL_ACCESS, offsets[i], 3.0, 0);
      // A pulse that ends before the edge that completes the start.
      core_reset_in_start(1, FALL_ACCESS, 2.0, 1.0, 0);
      core_reset_in_start(1, FALL_SETUP, 1.0, 0.0, 0);
      core_reset_in_start(1, FALL_SETUP, 0.3, 3.0, 0);
      core_reset_in_start(1, FALL_ACCESS, 0.3, 0.0, 1);
      core_reset_in_start(1, FALL_ACCESS, 2.0, 3.0, 1);
      phase_end();

      phase_begin("core_reset_apb_selftest");
      core_reset_in_start(2, FALL_ACCESS, 0.05, 0.0, 0);
      core_reset_in_start(2, FALL_ACCESS, 1.0, 0.0, 0);
      core_reset_in_start(2, FALL_ACCESS, 2.0, 3.0, 0);
      core_reset_in_start(2, FALL_ACCESS, 2.0, 1.0, 0);
      core_reset_in_start(2, FALL_SETUP, 0.3, 3.0, 0);
      phase_end();

      phase_begin("core_reset_apb_read");
      foreach (offsets[i])
        core_reset_in_read(offsets[i], 0.0);
      core_reset_in_read(1.0, 3.0);
      phase_end();

      $display("starts accepted after rst_n fell and dropped: %0d with a long reset, %0d with a short pulse",
               ghost_long, ghost_short);
    endtask

    // APB RESET BEFORE A RESTART
    // After presetn alone the APB side counts no work in flight while the core
    // still holds some. A start that completes at the last pclk edge before the
    // end reaches the APB side (the third after the end count moves) must find
    // the core busy. Accepted there, it would be counted as the only job and
    // then retired by the old end.

    function realtime pclk_edge_after(realtime t);
      return apb_completed_at + 10.0 * ($floor((t - apb_completed_at) / 10.0) + 1.0);
    endfunction

    // Returns the first pclk edge after the end count moves. The core's
    // activity falls one clk cycle after the count, and the cases need both
    // sampled at that same edge.
    task end_edge(input realtime count_at, output realtime edge_at);
      edge_at = pclk_edge_after(count_at);
      if (edge_at - count_at < period_ns + 0.05)
        fail($sformatf("end count moves %0.2f ns before a pclk edge, so no edge can see the core idle before the end",
                       edge_at - count_at));
    endtask

    task start_until_accepted(input logic [31:0] ctrl, Job job, output int refused,
                              output realtime first_at, output realtime accepted_at);
      logic [31:0] unused;
      logic        error;

      refused = 0;
      accepted_at = 0;
      forever begin
        apb_access(1, ADDR_CTRL, ctrl, unused, error);
        if (refused == 0)
          first_at = apb_completed_at;
        if (error === 1'b0)
          break;
        refused++;
        if (refused == 50) begin
          fail($sformatf("%0d writes of CTRL %h refused", refused, ctrl));
          return;
        end
      end
      accepted_at = apb_completed_at;
      if (job != null) begin
        job.started = 1;
        result_queue.push_back(job);
      end
    endtask

    task expect_third_edge(Job job, input realtime edge_at, input realtime first_at);
      if (first_at - edge_at < 19.9 || first_at - edge_at > 20.1)
        fail($sformatf("first start completed %0.1f ns after the first pclk edge past the end count of job %0d, expected 20 ns",
                       first_at - edge_at, job.id));
    endtask

    // The start written at once after the restart must be taken as the pending
    // job. Both jobs then run, and each end sets DONE.
    task restart_pending(Job first, Job second, Job third);
      logic [31:0] status;
      int          waited;

      write_start(third);
      read_status(status);
      if (status[BUSY] !== 1'b1 || status[PENDING] !== 1'b1 || status[DONE] !== 1'b1
          || status[SELFTEST_RUN] !== 1'b0)
        fail($sformatf("STATUS %h with job %0d started behind job %0d, expected BUSY, PENDING and DONE of job %0d",
                       status, third.id, second.id, first.id));
      write_register(ADDR_STATUS, 32'h4);

      gate_after_job = second.id;
      offer(second);
      offer(third);
      waited = 0;
      while (!second.ended && waited < 2000) begin
        @(posedge inputs.clk);
        waited++;
      end
      if (!second.ended)
        fail($sformatf("%s did not end", second.describe()));
      wait_status(DONE, 1, 20, status);
      if (status[PENDING] !== 1'b0 || status[BUSY] !== 1'b1 || outputs.done !== 1'b1)
        fail($sformatf("STATUS %h (done %b) at the end of job %0d with job %0d held", status, outputs.done,
                       second.id, third.id));
      write_register(ADDR_STATUS, 32'h4);
      gate_after_job = -1;
      result_gate = 0;
      expect_end(first.nan_seen | second.nan_seen | third.nan_seen);
    endtask

    // presetn falls for 10.3 ns 20 clk cycles into a job of six rows, and the
    // job registers are written again. The first start completes at the third
    // pclk edge after the end count moves, and starts follow back to back.
    task restart_job();
      Job      first;
      Job      second;
      Job      third;
      realtime edge_at;
      realtime first_at;
      realtime accepted_at;
      int      refused;
      int      waited;

      first = new(6, 1, 0, 0);
      second = new(6, 1, 0, 0);
      third = new(6, 1, 0, 0);
      first.fill(DATA_GROUPED);
      second.fill(DATA_GROUPED);
      third.fill(DATA_GROUPED);
      first.predict();
      second.predict();
      third.predict();

      // job and APB reset
      expect_register(ADDR_STATUS, 0);
      start_job(first);
      idle(20);
      inputs.presetn = 0;
      #10.3;
      inputs.presetn = 1;
      configure(second);

      // restart
      waited = 0;
      while (!first.ended && waited < 2000) begin
        @(posedge inputs.clk);
        waited++;
      end
      end_edge(first.last_result_time + 2.0 * period_ns, edge_at);
      if ($realtime > edge_at)
        fail($sformatf("job registers written again %0.1f ns after the first pclk edge past the end count of job %0d",
                       $realtime - edge_at, first.id));
      else
        #(edge_at - $realtime);
      start_until_accepted(1, second, refused, first_at, accepted_at);
      expect_third_edge(first, edge_at, first_at);
      $display("  job %0d accepted %0.1f ns after the last beat of job %0d, %0d starts refused", second.id,
               accepted_at - first.last_result_time, first.id, refused);
      restart_pending(first, second, third);
    endtask

    // The job's last result beat is held until presetn is low, and taken 1 ns
    // before presetn rises. A start waits in its access phase through the
    // reset, so it is the first access after the release. The restarted jobs
    // run on the reset values of the job registers.
    task restart_in_reset();
      Job      first;
      Job      second;
      Job      third;
      realtime edge_at;
      realtime first_at;
      realtime accepted_at;
      int      refused;
      int      waited;

      first = new(6, 1, 0, 0);
      second = new(2, 1, 0, 0);
      third = new(2, 1, 0, 0);
      first.fill(DATA_GROUPED);
      second.fill(DATA_GROUPED);
      third.fill(DATA_GROUPED);
      first.predict();
      second.predict();
      third.predict();

      expect_register(ADDR_STATUS, 0);
      gate_after_job = first.id;
      gate_after_beats = first.result_beats() - 1;
      start_job(first);
      waited = 0;
      while (first.results_taken < gate_after_beats && waited < 2000) begin
        @(posedge inputs.clk);
        waited++;
      end

      // restart from inside the APB reset
      #0.17;
      inputs.presetn = 0;
      fork
        start_until_accepted(1, second, refused, first_at, accepted_at);
        begin
          // The beat is released 1 ns after a pclk edge, so the end count and
          // the core's activity both move well before the next one.
          repeat (2) @(posedge inputs.pclk);
          #1.0;
          gate_after_job = -1;
          gate_after_beats = -1;
          result_gate = 0;
          while (!first.ended)
            @(posedge inputs.clk);
          #(first.last_result_time + 1.0 - $realtime);
          inputs.presetn = 1;
          end_edge(first.last_result_time + 2.0 * period_ns, edge_at);
        end
      join
      expect_third_edge(first, edge_at, first_at);
      $display("  job %0d accepted %0.1f ns after the last beat of job %0d, %0d starts refused", second.id,
               accepted_at - first.last_result_time, first.id, refused);
      restart_pending(first, second, third);
    endtask

    realtime done_rose_at;

    // The count moves SELFTEST_CYCLES + 4 clk edges after the first edge
    // behind the start write, two for the request to reach the engine and two
    // for the end to reach the count.
    function realtime selftest_count_at(realtime clk_at);
      return clk_at + (SELFTEST_CYCLES + 4) * period_ns;
    endfunction

    // presetn falls 300 clk cycles before the end count of a self-test moves,
    // and self-test starts are written back to back, the first completing at
    // the first pclk edge after it. The accepted one must run to its own end
    // with SELFTEST_RUN and BUSY high, and only that end may set DONE and
    // SELFTEST_VALID.
    task restart_selftest();
      logic [31:0] status;
      longint      began;
      longint      accepted;
      realtime     count_at;
      realtime     edge_at;
      realtime     done_at;
      realtime     first_at;
      realtime     accepted_at;
      int          refused;
      int          reads;

      expect_register(ADDR_STATUS, 0);
      write_selftest(1);
      began = cycle;

      // No port shows this end after an APB reset, so it is placed from the
      // start. The done pin of the restarted self-test checks the placement.
      @(posedge inputs.clk);
      count_at = selftest_count_at($realtime);
      end_edge(count_at, edge_at);
      #(count_at - 300 * period_ns - $realtime);
      inputs.presetn = 0;
      #10.3;
      inputs.presetn = 1;
      read_status(status);
      if (status[BUSY] !== 1'b1 || status[SELFTEST_RUN] !== 1'b0 || status[DONE] !== 1'b0
          || status[SELFTEST_VALID] !== 1'b0 || outputs.done !== 1'b0)
        fail($sformatf("STATUS %h (done %b) after the APB reset in the self-test", status, outputs.done));

      // restart
      done_rose_at = 0;
      fork
        begin
          @(posedge outputs.done);
          done_rose_at = $realtime;
        end
      join_none
      #(edge_at - 20.0 - $realtime);
      start_until_accepted(2, null, refused, first_at, accepted_at);
      accepted = cycle;
      @(posedge inputs.clk);
      done_at = pclk_edge_after(selftest_count_at($realtime)) + 30.0;
      $display("  self-test accepted %0d clk cycles after the first, %0d starts refused", accepted - began,
               refused);

      // restarted self-test to its end
      reads = 0;
      do begin
        read_status(status);
        reads++;
        if (status[DONE] !== 1'b1 && (status[BUSY] !== 1'b1 || status[SELFTEST_RUN] !== 1'b1
                                      || status[SELFTEST_VALID] !== 1'b0 || outputs.done !== 1'b0))
          fail($sformatf("STATUS %h (done %b) while the restarted self-test runs", status, outputs.done));
      end while (status[DONE] !== 1'b1 && reads < SELFTEST_READS);

      if (status[DONE] !== 1'b1) begin
        fail("DONE never set by the restarted self-test");
      end else if (cycle - accepted < SELFTEST_CYCLES) begin
        fail($sformatf("STATUS %h (done %b) %0d clk cycles after the restarted self-test was accepted, before it can end",
                       status, outputs.done, cycle - accepted));
      end else begin
        if (status[BUSY] !== 1'b0 || status[SELFTEST_RUN] !== 1'b0 || status[SELFTEST_VALID] !== 1'b1
            || status[SELFTEST_FAIL] !== 1'b0 || outputs.done !== 1'b1)
          fail($sformatf("STATUS %h (done %b) at the end of the restarted self-test", status, outputs.done));
        if (done_rose_at < done_at - 0.1 || done_rose_at > done_at + 0.1)
          fail($sformatf("done pin rose at %0.1f ns, expected at %0.1f ns, the fourth pclk edge after the end count as placed",
                         done_rose_at, done_at));
        expect_register(ADDR_SELFTEST_RESULT, 0);
      end
      write_register(ADDR_STATUS, 32'h4);
      expect_status(DONE, 0, "DONE cleared after the restarted self-test");
    endtask

    task test_apb_reset_restart();
      phase_begin("apb_reset_restart_job");
      restart_job();
      phase_end();

      phase_begin("apb_reset_restart_release");
      restart_in_reset();
      phase_end();

      phase_begin("apb_reset_restart_selftest");
      restart_selftest();
      phase_end();
    endtask

    // APB RESET RIGHT AFTER A START
    // A start completes at a pclk edge P0 and presetn falls fall_ns after P0 and
    // rises width_ns later, inside the same pclk cycle. The core captures the
    // start before P1, so from the first access after the release, a STATUS read
    // whose setup phase begins at P1 and which completes at P3, BUSY must read 1
    // for as long as the core holds the work. A job then runs to its end against
    // the model and sets DONE. A self-test is ended by a core reset once its
    // reads are checked, since its end sets nothing here (apb_reset_selftest).
    task start_then_reset(input bit selftest, input realtime fall_ns, input realtime width_ns);
      Job          job;
      logic [31:0] status;
      realtime     started_at;
      string       what;
      int          reads;

      what = $sformatf("%s start, presetn low from %0.1f to %0.1f ns after the completing edge",
                       selftest ? "self-test" : "job", fall_ns, fall_ns + width_ns);
      // SELFTEST_VALID and SELFTEST_FAIL may stand from an earlier self-test.
      read_status(status);
      if (status[5:0] !== 6'd0)
        fail($sformatf("%s: STATUS %h before the start", what, status));
      if (selftest) begin
        write_selftest(1);
      end else begin
        job = new(6, 1, 0, 0);
        job.fill(DATA_GROUPED);
        job.predict();
        start_job(job);
      end
      started_at = apb_completed_at;
      #(started_at + fall_ns - $realtime);
      inputs.presetn = 0;
      #(width_ns);
      inputs.presetn = 1;

      read_status(status);
      if (apb_completed_at < started_at + 29.9 || apb_completed_at > started_at + 30.1)
        fail($sformatf("%s: the first read completed %0.1f ns after the start, expected 30 ns", what,
                       apb_completed_at - started_at));
      if (status !== 32'h1)
        fail($sformatf("%s: STATUS %h at the first access after the APB reset, expected 00000001", what, status));

      if (selftest) begin
        for (reads = 0; reads < 20; reads++) begin
          read_status(status);
          if (status !== 32'h1)
            fail($sformatf("%s: STATUS %h at read %0d while the self-test runs", what, status, reads + 2));
        end
        job = new(2, 1, 0, 0);
        write_start(job, 0);
        write_selftest(0);
        #0.29;
        inputs.rst_n = 0;
        #5.0;
        release_core();
        after_core_reset_access(what, 0, 0);
      end else begin
        watch_job(job, 1);
        wait_results();
        wait_status(DONE, 1, 20, status);
        if (status[BUSY] !== 1'b0 || status[PENDING] !== 1'b0 || status[SELFTEST_RUN] !== 1'b0
            || outputs.done !== 1'b1)
          fail($sformatf("%s: STATUS %h (done %b) at the end of the job", what, status, outputs.done));
        write_register(ADDR_STATUS, 32'h4);
        expect_register(ADDR_STATUS, 0);
      end
    endtask

    // presetn falls 0.2, 1.0 or 3.2 ns after the completing edge and lasts
    // 0.2, 3.0 or 3.2 ns.
    task test_apb_reset_start();
      phase_begin("apb_reset_start_job");
      start_then_reset(0, 1.0, 3.0);
      start_then_reset(0, 0.2, 0.2);
      start_then_reset(0, 3.2, 3.2);
      phase_end();

      phase_begin("apb_reset_start_selftest");
      start_then_reset(1, 1.0, 3.0);
      start_then_reset(1, 0.2, 0.2);
      start_then_reset(1, 3.2, 3.2);
      phase_end();
    endtask

    task expect_refused_start(input int rows, input int blocks);
      Job probe;

      probe = new(2, 1, 0, 0);
      write_register(ADDR_JOB_ROWS, rows);
      write_register(ADDR_JOB_BLOCKS, blocks);
      write_start(probe, 0);
    endtask

    task test_starts();
      Job          first;
      Job          second;
      Job          third;
      logic [31:0] status;
      logic [31:0] data;
      logic        error;
      int          waited;
      logic [11:0] address;
      logic [11:0] unlisted[4];

      unlisted = '{12'h01c, 12'h020, 12'h400, 12'hffc};
      phase_begin("registers");
      expect_register(ADDR_ID, 32'h4c47_0000 | K);
      expect_register(ADDR_STATUS, 0);
      expect_register(ADDR_JOB_ROWS, 2);
      expect_register(ADDR_JOB_BLOCKS, 1);
      expect_register(ADDR_JOB_FORMAT, 0);
      expect_register(ADDR_SELFTEST_RESULT, 0);
      expect_register(ADDR_CTRL, 0);
      foreach (unlisted[i]) begin
        address = unlisted[i];
        apb_access(0, address, 0, data, error);
        if (error !== 1'b1 || data !== 0)
          fail($sformatf("read of unlisted %h gave %h with pslverr %b", address, data, error));
        write_register(address, 32'hffff_ffff, 1);
      end
      write_register(ADDR_ID, 32'h0, 1);
      write_register(ADDR_SELFTEST_RESULT, 32'hf_ffff, 1);
      expect_register(ADDR_ID, 32'h4c47_0000 | K);
      expect_register(ADDR_SELFTEST_RESULT, 0);
      write_register(ADDR_JOB_ROWS, 32'hffff_ffff);
      write_register(ADDR_JOB_BLOCKS, 32'hffff_ffff);
      write_register(ADDR_JOB_FORMAT, 32'hffff_ffff);
      expect_register(ADDR_JOB_ROWS, 32'h3ff);
      expect_register(ADDR_JOB_BLOCKS, 32'h7f);
      expect_register(ADDR_JOB_FORMAT, 32'h3);
      write_register(ADDR_JOB_ROWS | 12'h3, 32'h124);
      expect_register(ADDR_JOB_ROWS | 12'h2, 32'h124);
      write_register(ADDR_STATUS, 32'hffff_ffff);
      expect_register(ADDR_STATUS, 0);
      phase_end();

      phase_begin("illegal_starts");
      first = new(4, 1, 0, 0);
      first.fill(DATA_GROUPED);
      first.predict();
      offer(first);
      expect_refused_start(0, 1);
      expect_refused_start(1, 1);
      expect_refused_start(3, 1);
      expect_refused_start(514, 1);
      expect_refused_start(1022, 2);
      expect_refused_start(2, 0);
      expect_refused_start(2, 65);
      expect_refused_start(2, 127);
      write_register(ADDR_JOB_ROWS, 4);
      write_register(ADDR_JOB_BLOCKS, 1);
      write_register(ADDR_CTRL, 32'h3, 1);
      read_status(status);
      if (status[BUSY] !== 1'b0 || status[DONE] !== 1'b0)
        fail($sformatf("STATUS %h after refused starts", status));
      idle(200);
      configure(first);
      write_start(first);
      expect_end(first.nan_seen);
      phase_end();

      // Both starts on one configuration, so the two CTRL writes are adjacent.
      phase_begin("job_job");
      first = new(16, 2, 0, 1);
      second = new(16, 2, 0, 1);
      first.fill(DATA_GROUPED);
      second.fill(DATA_GROUPED);
      first.predict();
      second.predict();
      configure(first);
      write_start(first);
      write_start(second);
      read_status(status);
      if (status[BUSY] !== 1'b1 || status[PENDING] !== 1'b1)
        fail($sformatf("STATUS %h after two starts, expected BUSY and PENDING", status));
      gate_after_job = first.id;
      offer(first);
      offer(second);
      waited = 0;
      while (!first.ended && waited < 20000) begin
        @(posedge inputs.clk);
        waited++;
      end
      wait_status(DONE, 1, 20, status);
      if (status[PENDING] !== 1'b0 || status[BUSY] !== 1'b1 || outputs.done !== 1'b1)
        fail($sformatf("STATUS %h (done %b) after the first of two jobs", status, outputs.done));
      write_register(ADDR_STATUS, 32'h4);
      read_status(status);
      if (status[DONE] !== 1'b0 || status[BUSY] !== 1'b1 || outputs.done !== 1'b0)
        fail($sformatf("STATUS %h (done %b) after clearing DONE with the second job held", status, outputs.done));
      gate_after_job = -1;
      result_gate = 0;
      expect_end(first.nan_seen | second.nan_seen);
      phase_end();

      phase_begin("job_job_job");
      first = new(8, 2, 1, 1);
      second = new(8, 2, 1, 1);
      third = new(8, 2, 1, 1);
      first.fill(DATA_GROUPED);
      second.fill(DATA_GROUPED);
      first.predict();
      second.predict();
      configure(first);
      write_start(first);
      write_start(second);
      write_start(third, 0);
      expect_status(PENDING, 1, "after three starts");
      offer(first);
      offer(second);
      expect_end(first.nan_seen | second.nan_seen);
      phase_end();

      // Self-test starts while the job is started, runs and drains.
      phase_begin("job_selftest");
      first = new(32, 2, 0, 0);
      first.fill(DATA_GROUPED);
      first.predict();
      configure(first);
      write_start(first);
      write_selftest(0);
      offer(first);
      while (first.act_taken < 1)
        @(posedge inputs.clk);
      write_selftest(0);
      gate_after_job = first.id;
      gate_after_beats = 2;
      while (first.results_taken < 2)
        @(posedge inputs.clk);
      idle(20);
      write_selftest(0);
      gate_after_job = -1;
      gate_after_beats = -1;
      result_gate = 0;
      expect_end(first.nan_seen);
      expect_status(SELFTEST_VALID, 0, "after refused self-tests");
      phase_end();

      phase_begin("selftest_job");
      first = new(4, 1, 1, 0);
      first.fill(DATA_GROUPED);
      first.predict();
      configure(first);
      write_selftest(1);
      write_start(first, 0);
      wait_status(DONE, 1, SELFTEST_READS, status);
      if (status[SELFTEST_VALID] !== 1'b1 || status[BUSY] !== 1'b0)
        fail($sformatf("STATUS %h after the self-test", status));
      write_register(ADDR_STATUS, 32'h4);
      start_job(first);
      expect_end(first.nan_seen);
      phase_end();

      phase_begin("operands_ahead");
      first = new(16, 2, 1, 0);
      second = new(8, 3, 0, 0);
      first.fill(DATA_GROUPED);
      second.fill(DATA_GROUPED);
      first.predict();
      second.predict();
      offer(first);
      offer(second);
      idle(300);
      configure(first);
      write_start(first);
      while (first.act_taken < first.act_beats() / 2)
        @(posedge inputs.clk);
      configure(second);
      write_start(second);
      expect_end(first.nan_seen | second.nan_seen);
      phase_end();

      // A job of one block leaves the other activation bank free at its last
      // beat, while the next job's beats already wait at the ports.
      phase_begin("operands_before_start");
      first = new(16, 1, 0, 1);
      second = new(8, 2, 1, 0);
      first.fill(DATA_GROUPED);
      second.fill(DATA_GROUPED);
      first.predict();
      second.predict();
      start_job(first);
      offer(second);
      while (first.act_taken < first.act_beats() || first.wgt_taken < first.wgt_beats())
        @(posedge inputs.clk);
      idle(200);
      configure(second);
      write_start(second);
      expect_end(first.nan_seen | second.nan_seen);
      phase_end();

      phase_begin("operands_late_start");
      first = new(16, 2, 0, 0);
      second = new(16, 2, 1, 1);
      first.fill(DATA_GROUPED);
      second.fill(DATA_GROUPED);
      first.predict();
      second.predict();
      start_job(first);
      offer(second);
      while (first.act_taken < first.act_beats() || first.wgt_taken < first.wgt_beats())
        @(posedge inputs.clk);
      idle(200);
      configure(second);
      write_start(second);
      expect_end(first.nan_seen | second.nan_seen);
      phase_end();
    endtask

    task run_selftest(input bit traffic_check, input logic [19:0] expected = 20'd0);
      logic [31:0] status;
      longint      began;

      write_selftest(1);
      began = cycle;
      read_status(status);
      if (status[BUSY] !== 1'b1 || status[SELFTEST_RUN] !== 1'b1 || status[SELFTEST_VALID] !== 1'b0)
        fail($sformatf("STATUS %h right after the self-test start", status));
      selftest_window = traffic_check;
      while (outputs.done !== 1'b1 && cycle - began <= SELFTEST_CYCLES + SELFTEST_CROSSING)
        @(posedge inputs.clk);
      selftest_window = 0;
      $display("FIGURE selftest_cycles %0d", cycle - began);
      if (outputs.done !== 1'b1)
        fail($sformatf("done port still low %0d clk cycles after the self-test start", cycle - began));
      else if (cycle - began < SELFTEST_CYCLES)
        fail($sformatf("self-test ended %0d clk cycles after its start, expected at least %0d",
                       cycle - began, SELFTEST_CYCLES));
      read_status(status);
      if (status[BUSY] !== 1'b0 || status[SELFTEST_RUN] !== 1'b0 || status[SELFTEST_VALID] !== 1'b1
          || status[SELFTEST_FAIL] !== |expected)
        fail($sformatf("STATUS %h after the self-test", status));
      expect_register(ADDR_SELFTEST_RESULT, {12'd0, expected});
      write_register(ADDR_STATUS, 32'h4);
      expect_status(DONE, 0, "DONE cleared after the self-test");
    endtask

    task test_selftest();
      Job first;
      Job second;

      phase_begin("selftest_pass");
      run_selftest(1);
      phase_end();

      phase_begin("selftest_again");
      run_selftest(1);
      phase_end();

      // Only an ascending element finds a write that also lands on a higher word.
      // The self-test after it must start with the fail bit cleared.
      run_fault("selftest_address", FAULT_ADDRESS, 7, 'h2c, 0, 'hd3);

      // The offered beats belong to a job started only after the self-test.
      phase_begin("selftest_traffic");
      first = new(16, 3, 0, 1);
      first.fill(DATA_GROUPED);
      run_job(first);
      second = new(16, 2, 1, 0);
      second.fill(DATA_GROUPED);
      second.predict();
      offer(second);
      idle(20);
      run_selftest(1);
      if (second.act_taken != 0 || second.wgt_taken != 0)
        fail("beats taken during the self-test");
      configure(second);
      write_start(second);
      expect_end(second.nan_seen);
      phase_end();
    endtask

    // SELF-TEST FAULTS
    // One macro carries the fault, and the self-test must fail that macro alone.
    task run_fault(input string name, input fault_kind_t fault, input int index,
                   input int word, input int first, input int second);
      phase_begin(name);
      gemm_fault_pkg::kind = fault;
      gemm_fault_pkg::macro = index;
      gemm_fault_pkg::address = word;
      gemm_fault_pkg::other_address = second;
      gemm_fault_pkg::bit_a = first;
      gemm_fault_pkg::bit_b = second;
      gemm_fault_pkg::stuck_value = 1'b1;
      run_selftest(0, 20'd1 << index);
      gemm_fault_pkg::clear();
      phase_end();
    endtask

    task test_selftest_faults();
      run_fault("fault_stuck", FAULT_STUCK, 2, 'h3a, 77, 0);
      run_fault("fault_address", FAULT_ADDRESS, 5, 'h11, 0, 'h91);
      run_fault("fault_short", FAULT_SHORT, 11, 'h40, 5, 6);
      run_fault("fault_short_far", FAULT_SHORT, 0, 'he3, 3, 67);
      run_fault("fault_coupling", FAULT_COUPLING, 7, 'h05, 100, 101);
      run_fault("fault_coupling_narrow", FAULT_COUPLING, 19, 'hc7, 12, 13);

      phase_begin("no_fault");
      run_selftest(0);
      phase_end();
    endtask

    task run(string name);
      power_on();
      case (name)
        "workload":   test_workload();
        "formats":    test_formats();
        "blocks":     test_blocks();
        "overflow":   test_overflow();
        "special":    test_special();
        "stalls":     test_stalls();
        "core_reset": test_core_reset();
        "apb_reset":  test_apb_reset();
        "apb_reset_end":  test_apb_reset_end();
        "core_reset_apb": test_core_reset_apb();
        "apb_reset_restart": test_apb_reset_restart();
        "apb_reset_start": test_apb_reset_start();
        "crossings": begin
          test_apb_reset_end();
          test_core_reset_apb();
          test_apb_reset_restart();
          test_apb_reset_start();
        end
        "starts":     test_starts();
        "selftest":   test_selftest();
        "selftest_faults": test_selftest_faults();
        default:      fail($sformatf("unknown test %s", name));
      endcase
      summary();
    endtask
  endclass

endpackage
