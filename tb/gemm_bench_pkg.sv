`timescale 1ns/1ps

package gemm_bench_pkg;

  import gemm_model_pkg::*;

  localparam int K = gemm_pkg::K;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_JOB_ROWS = 12'h00c;
  localparam logic [11:0] ADDR_JOB_BLOCKS = 12'h010;
  localparam logic [11:0] ADDR_JOB_FORMAT = 12'h014;
  localparam logic [11:0] ADDR_SELFTEST_RESULT = 12'h018;

  localparam int BUSY = 0;
  localparam int PENDING = 1;
  localparam int DONE = 2;
  localparam int CORE_RESET = 3;
  localparam int SELFTEST_RUN = 4;
  localparam int NAN_SEEN = 5;
  localparam int SELFTEST_FAIL = 6;
  localparam int SELFTEST_VALID = 7;

  // Self-test length in clk cycles, from the edge that starts the engine to the
  // edge that ends it, and the most that both crossings add at the ports.
  localparam int SELFTEST_CYCLES = 8 * 2560 + 7 + 4 + 1;
  localparam int SELFTEST_CROSSING = 64;
  localparam int SELFTEST_READS = 1000;

  typedef enum {
    DATA_FINITE,      // any finite code
    DATA_GROUPED,     // each group near its own exponent, some zeros and subnormals
    DATA_NARROW,      // exponents close to 1.0, so every block stays visible
    DATA_SAME,        // one exponent field a group, no truncation
    DATA_SPECIAL,     // grouped data with NaN and infinity codes mixed in
    DATA_SUBNORMAL,   // subnormals, zeros and the smallest normals
    DATA_ZERO
  } data_kind_t;

  // CODE GENERATORS

  function automatic int field_limit(logic e5m2);
    return e5m2 ? 30 : 15;
  endfunction

  function automatic logic random_bit();
    logic value;

    value = $urandom_range(1, 0);
    return value;
  endfunction

  function automatic logic [7:0] make_code(logic e5m2, logic sign, int field, int mantissa);
    if (!e5m2) begin
      if (field == 15 && mantissa == 7)
        mantissa = 6;
      return {sign, 4'(field), 3'(mantissa)};
    end
    return {sign, 5'(field), 2'(mantissa)};
  endfunction

  function automatic logic [7:0] random_finite(logic e5m2, int field_low, int field_high);
    int field;

    if (field_low < 0)
      field_low = 0;
    if (field_high > field_limit(e5m2))
      field_high = field_limit(e5m2);
    field = $urandom_range(field_high, field_low);
    return make_code(e5m2, random_bit(), field, $urandom_range(e5m2 ? 3 : 7, 0));
  endfunction

  function automatic logic [7:0] random_special(logic e5m2);
    if (!e5m2)
      return {random_bit(), 7'h7f};
    return {random_bit(), 5'h1f, random_bit(), random_bit()};
  endfunction

  function automatic logic [DEPTH-1:0][7:0] random_group(logic e5m2, data_kind_t kind);
    logic [DEPTH-1:0][7:0] codes;
    int center;
    int spread;
    int narrow_center;
    int same_field;

    center = $urandom_range(field_limit(e5m2), 0);
    spread = $urandom_range(4, 0);
    narrow_center = e5m2 ? 15 : 7;
    same_field = $urandom_range(field_limit(e5m2), 1);

    for (int k = 0; k < DEPTH; k++) begin
      case (kind)
        DATA_FINITE:
          codes[k] = random_finite(e5m2, 0, field_limit(e5m2));
        DATA_GROUPED, DATA_SPECIAL: begin
          if ($urandom_range(99, 0) < 8)
            codes[k] = {random_bit(), 7'h00};
          else
            codes[k] = random_finite(e5m2, center - spread, center + spread);
          if (kind == DATA_SPECIAL && $urandom_range(99, 0) < 4)
            codes[k] = random_special(e5m2);
        end
        DATA_NARROW:
          codes[k] = random_finite(e5m2, narrow_center - 1, narrow_center + 1);
        DATA_SAME:
          if ($urandom_range(99, 0) < 10)
            codes[k] = {random_bit(), 7'h00};
          else
            codes[k] = make_code(e5m2, random_bit(), same_field,
                                        $urandom_range(e5m2 ? 3 : 7, 0));
        DATA_SUBNORMAL:
          codes[k] = random_finite(e5m2, 0, $urandom_range(2, 0));
        default:
          codes[k] = {random_bit(), 7'h00};
      endcase
    end
    return codes;
  endfunction

  // JOB

  class Job;
    static int count = 0;

    int   id;
    int   rows;
    int   blocks;
    logic act_e5m2;
    logic wgt_e5m2;

    logic [7:0]  act[];
    logic [15:0] expected[];
    logic [7:0]  wgt[];
    logic        nan_seen;

    int     act_taken;
    int     wgt_taken;
    int     results_taken;
    bit     offered;
    bit     started;
    bit     ended;
    bit     aborted;
    longint first_act_cycle;
    longint last_result_cycle;
    realtime last_result_time;
    longint block_cycle[];
    realtime block_time[];

    // Callers pass variables: Verilator hands a function call given straight
    // to new over as 0, and an int bit select unmasked.
    function new(int rows, int blocks, logic act_e5m2, logic wgt_e5m2);
      this.id = count++;
      this.rows = rows;
      this.blocks = blocks;
      this.act_e5m2 = act_e5m2;
      this.wgt_e5m2 = wgt_e5m2;
      act = new[blocks * rows * DEPTH];
      wgt = new[blocks * COLUMNS * DEPTH];
      block_cycle = new[blocks];
      block_time = new[blocks];
    endfunction

    function int act_beats();
      return blocks * rows / 2;
    endfunction

    function int wgt_beats();
      return blocks * COLUMNS;
    endfunction

    function int result_beats();
      return rows * 4;
    endfunction

    function void fill_act(data_kind_t kind);
      logic [DEPTH-1:0][7:0] codes;

      for (int g = 0; g < blocks * rows; g++) begin
        codes = random_group(act_e5m2, kind);
        for (int k = 0; k < DEPTH; k++)
          act[g * DEPTH + k] = codes[k];
      end
    endfunction

    function void fill_wgt(data_kind_t kind);
      logic [DEPTH-1:0][7:0] codes;

      for (int g = 0; g < blocks * COLUMNS; g++) begin
        codes = random_group(wgt_e5m2, kind);
        for (int k = 0; k < DEPTH; k++)
          wgt[g * DEPTH + k] = codes[k];
      end
    endfunction

    function void fill(data_kind_t kind);
      fill_act(kind);
      fill_wgt(kind);
    endfunction

    function void set_act(int block, int row, int element, logic [7:0] code);
      act[(block * rows + row) * DEPTH + element] = code;
    endfunction

    function void set_wgt(int block, int column, int element, logic [7:0] code);
      wgt[(block * COLUMNS + column) * DEPTH + element] = code;
    endfunction

    function void predict();
      run_job(rows, blocks, act_e5m2, wgt_e5m2, act, wgt, expected, nan_seen);
    endfunction

    function logic [255:0] act_beat(int index);
      logic [255:0] beat;
      int block;
      int row;

      block = index / (rows / 2);
      row = 2 * (index % (rows / 2));

      for (int k = 0; k < DEPTH; k++) begin
        beat[8*k +: 8] = act[(block * rows + row) * DEPTH + k];
        beat[128 + 8*k +: 8] = act[(block * rows + row + 1) * DEPTH + k];
      end
      return beat;
    endfunction

    function logic [127:0] wgt_beat(int index);
      logic [127:0] beat;

      for (int k = 0; k < DEPTH; k++)
        beat[8*k +: 8] = wgt[index * DEPTH + k];
      return beat;
    endfunction

    function logic [127:0] result_beat(int index);
      logic [127:0] beat;
      int row;
      int column;

      row = index / 4;
      column = 8 * (index % 4);

      for (int i = 0; i < 8; i++)
        beat[16*i +: 16] = expected[row * COLUMNS + column + i];
      return beat;
    endfunction

    function string describe();
      return $sformatf("job %0d (M %0d, B %0d, %s x %s)", id, rows, blocks,
                       act_e5m2 ? "E5M2" : "E4M3", wgt_e5m2 ? "E5M2" : "E4M3");
    endfunction
  endclass

  // BENCH

  class Bench;
    virtual gemm_inputs  inputs;
    virtual gemm_outputs outputs;
    real                 period_ns;

    function new(virtual gemm_inputs inputs, virtual gemm_outputs outputs, real period_ns);
      this.inputs = inputs;
      this.outputs = outputs;
      this.period_ns = period_ns;
    endfunction

    // PHASE BOOKKEEPING

    string phase_name = "reset";
    string first_error = "";
    int    phase_errors = 0;
    int    total_errors = 0;
    int    phases_passed = 0;
    int    phases_failed = 0;

    function void fail(string message);
      phase_errors++;
      total_errors++;
      if (phase_errors == 1)
        first_error = $sformatf("%0.3f ns: %s", $realtime, message);
      $error("%s: %s", phase_name, message);
    endfunction

    // OPERAND AND RESULT STREAMS

    bit     powered = 0;    // set once the power-on reset has acted
    longint cycle = 0;
    Job     act_queue[$];
    Job     wgt_queue[$];
    Job     result_queue[$];
    bit     act_hold = 0;
    bit     wgt_hold = 0;
    int     gap_percent = 0;    // chance of an idle cycle on a south port
    int     ready_percent = 100;
    int     ready_burst = 0;    // hold each res_out_ready draw for up to this many cycles
    int     ready_left = 0;
    bit     result_gate = 0;    // forces res_out_ready low
    int     gate_after_job = -1;    // closes the gate after this job's last result beat,
    int     gate_after_beats = -1;  // or after this many of its beats
    bit     selftest_window = 0;
    bit     result_waiting = 0;
    logic [127:0] result_held;
    int     jobs_ended = 0;
    int     mismatches = 0;

    function void take_act();
      Job job;
      int per_block;

      if (act_queue.size() == 0 || !act_hold) begin
        fail("activation beat taken while none was offered");
        return;
      end
      job = act_queue[0];
      per_block = job.rows / 2;
      if (!job.started)
        fail($sformatf("activation beat %0d of job %0d taken before its start write completed",
                       job.act_taken, job.id));
      if (job.act_taken == 0)
        job.first_act_cycle = cycle;
      if (job.act_taken % per_block == 0) begin
        job.block_cycle[job.act_taken / per_block] = cycle;
        job.block_time[job.act_taken / per_block] = $realtime;
      end
      job.act_taken++;
      act_hold = 0;
      if (job.act_taken == job.act_beats())
        void'(act_queue.pop_front());
    endfunction

    function void take_wgt();
      Job job;

      if (wgt_queue.size() == 0 || !wgt_hold) begin
        fail("weight beat taken while none was offered");
        return;
      end
      job = wgt_queue[0];
      if (!job.started)
        fail($sformatf("weight beat %0d of job %0d taken before its start write completed",
                       job.wgt_taken, job.id));
      job.wgt_taken++;
      wgt_hold = 0;
      if (job.wgt_taken == job.wgt_beats())
        void'(wgt_queue.pop_front());
    endfunction

    function void take_result();
      Job          job;
      logic [127:0] expected;
      int          row;
      int          column;

      if (result_queue.size() == 0) begin
        fail($sformatf("result beat %h with no job expected", outputs.res_out_data));
        return;
      end
      job = result_queue[0];
      if (job.act_taken < job.act_beats() || job.wgt_taken < job.wgt_beats())
        fail($sformatf("result of job %0d before all its operands were taken", job.id));

      expected = job.result_beat(job.results_taken);
      if (outputs.res_out_data !== expected) begin
        row = job.results_taken / 4;
        for (int i = 0; i < 8; i++) begin
          column = 8 * (job.results_taken % 4) + i;
          if (outputs.res_out_data[16*i +: 16] !== expected[16*i +: 16]) begin
            mismatches++;
            fail($sformatf("job %0d row %0d column %0d expected %h got %h", job.id, row, column,
                           expected[16*i +: 16], outputs.res_out_data[16*i +: 16]));
          end
        end
      end

      job.results_taken++;
      if (job.results_taken == gate_after_beats && job.id == gate_after_job)
        result_gate = 1;
      if (job.results_taken == job.result_beats()) begin
        job.ended = 1;
        job.last_result_cycle = cycle;
        job.last_result_time = $realtime;
        void'(result_queue.pop_front());
        jobs_ended++;
        if (job.id == gate_after_job && gate_after_beats < 0)
          result_gate = 1;
      end
    endfunction

    // Outputs are sampled before the edge updates them, and inputs change on
    // the falling edge only.
    function void core_edge();
      if (powered && !inputs.rst_n && (outputs.act_in_ready || outputs.wgt_in_ready || outputs.res_out_valid))
        fail($sformatf("transfer possible at an edge in core reset (ready %b %b, valid %b)",
                       outputs.act_in_ready, outputs.wgt_in_ready, outputs.res_out_valid));
      if (selftest_window && (outputs.act_in_ready || outputs.wgt_in_ready))
        fail("south ready high during a self-test");

      if (inputs.act_in_valid && outputs.act_in_ready)
        take_act();
      if (inputs.wgt_in_valid && outputs.wgt_in_ready)
        take_wgt();

      if (result_waiting && (outputs.res_out_valid !== 1'b1 || outputs.res_out_data !== result_held))
        fail("result beat withdrawn or changed before it was taken");
      if (outputs.res_out_valid && inputs.res_out_ready)
        take_result();
      result_waiting = inputs.rst_n && outputs.res_out_valid && !inputs.res_out_ready;
      result_held = outputs.res_out_data;

      cycle++;
    endfunction

    function void core_drive();
      if (!act_hold) begin
        if (act_queue.size() > 0 && $urandom_range(99, 0) >= gap_percent) begin
          inputs.act_in_valid = 1;
          inputs.act_in_data = act_queue[0].act_beat(act_queue[0].act_taken);
          act_hold = 1;
        end else begin
          inputs.act_in_valid = 0;
          inputs.act_in_data = {8{$urandom}};
        end
      end

      if (!wgt_hold) begin
        if (wgt_queue.size() > 0 && $urandom_range(99, 0) >= gap_percent) begin
          inputs.wgt_in_valid = 1;
          inputs.wgt_in_data = wgt_queue[0].wgt_beat(wgt_queue[0].wgt_taken);
          wgt_hold = 1;
        end else begin
          inputs.wgt_in_valid = 0;
          inputs.wgt_in_data = {4{$urandom}};
        end
      end

      if (ready_left > 0) begin
        ready_left--;
      end else begin
        inputs.res_out_ready = ($urandom_range(99, 0) < ready_percent);
        if (ready_burst > 0)
          ready_left = $urandom_range(ready_burst - 1, 0);
      end
      if (result_gate)
        inputs.res_out_ready = 0;
    endfunction

    // A core reset aborts every job that the bench knows of.
    function void core_abort();
      foreach (result_queue[i])
        result_queue[i].aborted = 1;
      act_queue.delete();
      wgt_queue.delete();
      result_queue.delete();
      act_hold = 0;
      wgt_hold = 0;
      inputs.act_in_valid = 0;
      inputs.wgt_in_valid = 0;
      result_waiting = 0;
    endfunction

    function void apb_edge();
      if (powered && !inputs.presetn && outputs.apb_pready)
        fail("apb_pready high during the APB reset");
    endfunction

    // APB MASTER

    bit      apb_busy = 0;
    realtime apb_completed_at = 0;

    function void apb_release();
      if (!apb_busy) begin
        inputs.apb_psel = 0;
        inputs.apb_penable = 0;
      end
    endfunction

    task apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
      int waits;

      waits = 0;
      apb_busy = 1;
      @(negedge inputs.pclk);
      inputs.apb_psel = 1;
      inputs.apb_penable = 0;
      inputs.apb_pwrite = write;
      inputs.apb_paddr = address;
      inputs.apb_pwdata = write ? data : $urandom;
      @(negedge inputs.pclk);
      inputs.apb_penable = 1;
      forever begin
        @(posedge inputs.pclk);
        if (outputs.apb_pready === 1'b1)
          break;
        waits++;
        if (waits > 200) begin
          fail($sformatf("APB access to %h got no apb_pready", address));
          break;
        end
      end
      read_data = outputs.apb_prdata;
      error = outputs.apb_pslverr;
      apb_completed_at = $realtime;
      apb_busy = 0;
    endtask

    task write_register(input logic [11:0] address, input logic [31:0] data,
                                  input logic expect_error = 0);
      logic [31:0] unused;
      logic        error;

      apb_access(1, address, data, unused, error);
      if (error !== expect_error)
        fail($sformatf("write of %h to %h answered pslverr %b, expected %b", data, address, error,
                       expect_error));
    endtask

    task read_register(input logic [11:0] address, output logic [31:0] data);
      logic error;

      apb_access(0, address, 0, data, error);
      if (error !== 1'b0)
        fail($sformatf("read of %h answered with pslverr", address));
    endtask

    task expect_register(input logic [11:0] address, input logic [31:0] value);
      logic [31:0] data;

      read_register(address, data);
      if (data !== value)
        fail($sformatf("register %h reads %h, expected %h", address, data, value));
    endtask

    task read_status(output logic [31:0] status);
      read_register(ADDR_STATUS, status);
    endtask

    // Polls STATUS until the bit takes the value.
    task wait_status(input int index, input logic value, input int reads,
                               output logic [31:0] status);
      for (int i = 0; i < reads; i++) begin
        read_status(status);
        if (status[index] === value)
          return;
      end
      fail($sformatf("STATUS bit %0d did not become %b (STATUS %h)", index, value, status));
    endtask

    task expect_status(input int index, input logic value, input string what);
      logic [31:0] status;

      read_status(status);
      if (status[index] !== value)
        fail($sformatf("%s: STATUS bit %0d is %b (STATUS %h)", what, index, status[index], status));
    endtask

    // JOB CONTROL

    task offer(Job job);
      if (job.offered)
        return;
      job.offered = 1;
      act_queue.push_back(job);
      wgt_queue.push_back(job);
    endtask

    task configure(Job job);
      write_register(ADDR_JOB_ROWS, job.rows);
      write_register(ADDR_JOB_BLOCKS, job.blocks);
      write_register(ADDR_JOB_FORMAT, {job.wgt_e5m2, job.act_e5m2});
    endtask

    // Writes START alone; the job counts as started on the completing edge.
    task write_start(Job job, input bit expect_accept = 1);
      logic [31:0] unused;
      logic        error;

      apb_access(1, ADDR_CTRL, 32'h1, unused, error);
      if (error === 1'b0) begin
        job.started = 1;
        result_queue.push_back(job);
      end
      if (error !== !expect_accept)
        fail($sformatf("start of job %0d answered pslverr %b", job.id, error));
    endtask

    task start_job(Job job, input bit expect_accept = 1, input bit offer_now = 1);
      configure(job);
      if (offer_now)
        offer(job);
      write_start(job, expect_accept);
    endtask

    task write_selftest(input bit expect_accept);
      logic [31:0] unused;
      logic        error;

      apb_access(1, ADDR_CTRL, 32'h2, unused, error);
      if (error !== !expect_accept)
        fail($sformatf("self-test start answered pslverr %b", error));
    endtask

    task wait_results(input int limit = 100000);
      int waited;

      waited = 0;
      while (result_queue.size() > 0) begin
        @(posedge inputs.clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s still has %0d of %0d result beats, %0d of %0d activation and %0d of %0d weight beats taken",
                         result_queue[0].describe(), result_queue[0].result_beats() - result_queue[0].results_taken,
                         result_queue[0].result_beats(), result_queue[0].act_taken, result_queue[0].act_beats(),
                         result_queue[0].wgt_taken, result_queue[0].wgt_beats()));
          return;
        end
      end
    endtask

    // After the last job ends: BUSY falls, DONE and NAN_SEEN are as expected,
    // and both clear on a write of 1.
    task expect_end(input logic nan_expected);
      logic [31:0] status;

      wait_results();
      wait_status(BUSY, 0, 20, status);
      if (status[DONE] !== 1'b1)
        fail($sformatf("DONE not set after the last job (STATUS %h)", status));
      if (status[NAN_SEEN] !== nan_expected)
        fail($sformatf("NAN_SEEN is %b, expected %b", status[NAN_SEEN], nan_expected));
      if (outputs.done !== 1'b1)
        fail("done port low while STATUS.DONE is set");
      write_register(ADDR_STATUS, 32'h24);
      read_status(status);
      if (status[DONE] !== 1'b0 || status[NAN_SEEN] !== 1'b0 || outputs.done !== 1'b0)
        fail($sformatf("DONE or NAN_SEEN did not clear on a write of 1 (STATUS %h)", status));
    endtask

    task run_job(Job job);
      job.predict();
      start_job(job);
      expect_end(job.nan_seen);
    endtask

    task idle(input int cycles);
      repeat (cycles) @(posedge inputs.clk);
    endtask

    task phase_begin(input string name);
      phase_name = name;
      phase_errors = 0;
      first_error = "";
    endtask

    // Both resets bring the unit back to a known state after a failed phase.
    task recover();
      logic [31:0] status;

      #3.7;
      inputs.rst_n = 0;
      inputs.presetn = 0;
      #25.3;
      inputs.presetn = 1;
      #2.1;
      inputs.rst_n = 1;
      result_gate = 0;
      gate_after_job = -1;
      gate_after_beats = -1;
      selftest_window = 0;
      ready_percent = 100;
      ready_burst = 0;
      gap_percent = 0;
      wait_status(CORE_RESET, 0, 20, status);
    endtask

    task phase_end();
      if (phase_errors == 0) begin
        phases_passed++;
        $display("PHASE %s PASS", phase_name);
      end else begin
        phases_failed++;
        $display("PHASE %s FAIL, %0d errors, first at %s", phase_name, phase_errors, first_error);
        phase_name = {phase_name, " recovery"};
        recover();
      end
    endtask

    realtime core_released_at = 0;

    task release_core();
      inputs.rst_n = 1;
      core_released_at = $realtime;
    endtask

    // Returns with the core reset asserted just before a rising edge.
    task core_reset_before_edge();
      @(posedge inputs.clk);
      #(period_ns - 0.05);
      inputs.rst_n = 0;
    endtask

    // Drives the inputs to rest, releases both resets and waits for the core
    // reset to clear in the APB domain.
    task power_on();
      logic [31:0] status;

      inputs.rst_n = 0;
      inputs.presetn = 0;
      inputs.act_in_valid = 0;
      inputs.act_in_data = 0;
      inputs.wgt_in_valid = 0;
      inputs.wgt_in_data = 0;
      inputs.res_out_ready = 0;
      inputs.apb_psel = 0;
      inputs.apb_penable = 0;
      inputs.apb_pwrite = 0;
      inputs.apb_paddr = 0;
      inputs.apb_pwdata = 0;
      inputs.scan_en = 0;
      inputs.test_mode = 0;
      inputs.scan_in = 0;
      #20.3;
      inputs.presetn = 1;
      #4.9;
      inputs.rst_n = 1;
      wait_status(CORE_RESET, 0, 20, status);
      powered = 1;
    endtask

    // Printed by the watchdog to show where a run stopped.
    function void report_state();
      $display("phase %s, cycle %0d, %0d jobs ended", phase_name, cycle, jobs_ended);
      foreach (result_queue[i])
        $display("  %s: %0d of %0d activation, %0d of %0d weight, %0d of %0d result beats",
                 result_queue[i].describe(), result_queue[i].act_taken, result_queue[i].act_beats(),
                 result_queue[i].wgt_taken, result_queue[i].wgt_beats(), result_queue[i].results_taken,
                 result_queue[i].result_beats());
      $display("  offered: %0d activation and %0d weight jobs queued", act_queue.size(), wgt_queue.size());
    endfunction

    function void summary();
      $display("simulated %0.1f us, %0d result values mismatched", $realtime / 1000.0, mismatches);
      $display("%0d passed, %0d failed", phases_passed, phases_failed);
      if (phases_failed == 0 && total_errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
    endfunction
  endclass

endpackage
