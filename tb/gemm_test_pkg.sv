`timescale 1ns/1ps

package gemm_test_pkg;

  import gemm_model_pkg::*;
  import gemm_bench_pkg::*;
  import gemm_fault_pkg::*;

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
    task wait_core_reset_end(output logic [31:0] status);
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
        "starts":     test_starts();
        "selftest":   test_selftest();
        "selftest_faults": test_selftest_faults();
        default:      fail($sformatf("unknown test %s", name));
      endcase
      summary();
    endtask
  endclass

endpackage
