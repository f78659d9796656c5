`timescale 1ns/1ps

module gemm_tile_tb;

  import gemm_tile_model_pkg::*;

  // CLOCK
  real period_ns = 0.68;
  logic clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2) clk = ~clk;
  end

  // INPUTS
  cycle_t drive;
  logic   scan_en = 0;
  logic   test_mode = 0;
  logic [1:0] scan_in = 0;

  // DEVICE UNDER TEST
  logic                       ps_valid;
  logic [COLUMNS*SUM_BITS-1:0] ps_sum;
  logic [COLUMNS*EXP_BITS-1:0] ps_exp;
  logic [1:0]                 scan_out;

  gemm_tile dut (
    .clk       (clk),
    .rst_n     (drive.rst_n),
    .bc_valid  (drive.bc_valid),
    .bc_swap   (drive.bc_swap),
    .bc_sign   (drive.row.sign),
    .bc_mag    (drive.row.mag),
    .bc_exp    (drive.row.exp),
    .wf_valid  (drive.wf_valid),
    .wf_col    (drive.wf_col),
    .wf_sign   (drive.fill.sign),
    .wf_mag    (drive.fill.mag),
    .wf_exp    (drive.fill.exp),
    .ps_valid  (ps_valid),
    .ps_sum    (ps_sum),
    .ps_exp    (ps_exp),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RANDOM DATA
  // Magnitudes are drawn from 0, 255 and the range between, so that zero
  // products of either sign and the largest partials are frequent.
  function automatic group_t random_group();
    group_t group;
    int     pick;
    group.sign = DEPTH'($urandom);
    for (int k = 0; k < DEPTH; k++) begin
      pick = int'($urandom_range(0, 9));
      group.mag[8*k +: 8] = pick < 2 ? 8'd0 : pick < 4 ? 8'd255 : 8'($urandom);
    end
    pick = int'($urandom_range(0, 7));
    group.exp = pick == 0 ? 5'd0 : pick == 1 ? 5'd31 : 5'($urandom);
    return group;
  endfunction

  function automatic group_t uniform_group(bit negative, logic [7:0] magnitude, logic [4:0] exponent);
    group_t group;
    group.sign = {DEPTH{negative}};
    group.mag = {DEPTH{magnitude}};
    group.exp = exponent;
    return group;
  endfunction

  // Data ports carry new values in every cycle, valid or not.
  task automatic idle_inputs();
    drive.rst_n = 1;
    drive.bc_valid = 0;
    drive.bc_swap = 0;
    drive.wf_valid = 0;
    drive.wf_col = 2'($urandom);
    drive.row = random_group();
    drive.fill = random_group();
  endtask

  // MODEL AND CHECKS
  tile_model model = new();
  int  checks = 0;
  int  errors = 0;
  int  rows_out = 0;
  int  resets = 0;
  int  hold_checks = 0;
  bit  wrong_expected = 0;
  bit  sampled = 0;
  logic [COLUMNS*SUM_BITS-1:0] last_sum;
  logic [COLUMNS*EXP_BITS-1:0] last_exp;
  logic last_rst_n = 0;

  // Mismatches are counted and the run goes on, because Verilator stops at
  // the first $error. The verdict at the end gives the exit status.
  task automatic report(string what);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH %s at %0.3f ns", what, $realtime);
    end
  endtask

  always @(posedge clk) begin
    model.edge_step(drive);
    last_rst_n <= drive.rst_n;
  end

  // Outputs are compared at the falling edge, after the rising edge that
  // set them and before the inputs change.
  always @(negedge clk) begin
    logic [SUM_BITS-1:0] expected_sum;

    if (model.t2_valid_known) begin
      checks++;
      if (ps_valid !== model.t2_valid_q) begin
        report($sformatf("ps_valid %b, expected %b", ps_valid, model.t2_valid_q));
      end
      if (model.t2_valid_q) begin
        rows_out++;
      end
    end

    for (int column = 0; column < COLUMNS; column++) begin
      if (model.t2_known[column]) begin
        expected_sum = model.t2_sum[column];
        if (wrong_expected && model.t2_valid_q && rows_out == 1 && column == 0) begin
          expected_sum[0] = ~expected_sum[0];
        end
        checks++;
        if (ps_sum[SUM_BITS*column +: SUM_BITS] !== expected_sum) begin
          report($sformatf("ps_sum column %0d %0d, expected %0d (ps_valid %b)", column,
                           $signed(ps_sum[SUM_BITS*column +: SUM_BITS]), $signed(expected_sum), ps_valid));
        end
        if (ps_exp[EXP_BITS*column +: EXP_BITS] !== model.t2_exp[column]) begin
          report($sformatf("ps_exp column %0d %0d, expected %0d (ps_valid %b)", column,
                           ps_exp[EXP_BITS*column +: EXP_BITS], model.t2_exp[column], ps_valid));
        end
      end
    end

    // Outside reset the partials move only with ps_valid.
    if (sampled && last_rst_n === 1'b1 && ps_valid === 1'b0) begin
      hold_checks++;
      if (ps_sum !== last_sum || ps_exp !== last_exp) begin
        report("ps_sum or ps_exp changed with ps_valid low");
      end
    end
    sampled = model.t2_known[0] && model.t2_known[1] && model.t2_known[2] && model.t2_known[3];
    last_sum = ps_sum;
    last_exp = ps_exp;
  end

  // STIMULUS
  // Inputs change at the falling edge. Each task takes the cycles it drives.
  task automatic next_cycle();
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic reset_cycles(int cycles, bit busy);
    resets++;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      next_cycle();
      drive.rst_n = 0;
      if (busy) begin
        drive.bc_valid = 1'($urandom);
        drive.bc_swap = 1'($urandom);
        drive.wf_valid = 1'($urandom);
      end
    end
  endtask

  task automatic fill_column(int column, group_t weight);
    next_cycle();
    drive.wf_valid = 1;
    drive.wf_col = 2'(column);
    drive.fill = weight;
  endtask

  task automatic send_row(group_t row, bit swap);
    next_cycle();
    drive.bc_valid = 1;
    drive.bc_swap = swap;
    drive.row = row;
  endtask

  task automatic swap_weights();
    next_cycle();
    drive.bc_swap = 1;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) next_cycle();
  endtask

  // Direct check of the outputs against one row and one column in every
  // lane, apart from the register model.
  task automatic expect_partials(group_t row, group_t weight, bit valid, string what);
    checks++;
    if (ps_valid !== valid) begin
      report($sformatf("%s: ps_valid %b, expected %b", what, ps_valid, valid));
    end
    for (int column = 0; column < COLUMNS; column++) begin
      if (ps_sum[SUM_BITS*column +: SUM_BITS] !== partial(row, weight)
          || ps_exp[EXP_BITS*column +: EXP_BITS] !== combined_exp(row, weight)) begin
        report($sformatf("%s: column %0d shows %0d at exponent %0d, expected %0d at %0d", what, column,
                         $signed(ps_sum[SUM_BITS*column +: SUM_BITS]), ps_exp[EXP_BITS*column +: EXP_BITS],
                         $signed(partial(row, weight)), combined_exp(row, weight)));
      end
    end
  endtask

  // Blocks as the top sends them: four fills, a swap and a run of rows, with
  // the next block's fills laid over the rows. Gaps are random and may be 0.
  task automatic blocks(int count);
    int order [COLUMNS];
    int rows;
    for (int block = 0; block < count; block++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        order[column] = column;
      end
      for (int column = COLUMNS - 1; column > 0; column--) begin
        int other;
        int kept;
        other = int'($urandom_range(0, column));
        kept = order[column];
        order[column] = order[other];
        order[other] = kept;
      end
      for (int column = 0; column < COLUMNS; column++) begin
        fill_column(order[column], random_group());
        idle(int'($urandom_range(0, 1)));
      end
      if ($urandom_range(0, 3) == 0) begin
        fill_column(int'($urandom_range(0, COLUMNS - 1)), random_group());
      end
      idle(int'($urandom_range(0, 4)));
      swap_weights();
      rows = int'($urandom_range(1, 24));
      for (int row = 0; row < rows; row++) begin
        next_cycle();
        drive.bc_valid = $urandom_range(0, 4) != 0;
        drive.row = random_group();
        if (row > 2 && $urandom_range(0, 2) == 0) begin
          drive.wf_valid = 1;
        end
      end
    end
    idle(3);
  endtask

  // Random traffic in every cycle, with resets of random length among it.
  task automatic traffic(int cycles, int reset_chance);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($urandom_range(1, 100) <= reset_chance) begin
        reset_cycles(int'($urandom_range(1, 7)), 1'($urandom));
      end
      next_cycle();
      drive.bc_valid = $urandom_range(0, 2) != 0;
      drive.bc_swap = $urandom_range(0, 5) == 0;
      drive.wf_valid = $urandom_range(0, 1) != 0;
    end
    idle(4);
  endtask

  // A reset with the inputs held leaves the held column in every shadow and
  // active register, and its partials at the outputs.
  task automatic held_reset(group_t row, group_t weight, int cycles);
    resets++;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      next_cycle();
      drive.rst_n = 0;
      drive.row = row;
      drive.fill = weight;
      drive.bc_valid = 1'($urandom);
      drive.bc_swap = 1'($urandom);
      drive.wf_valid = 1'($urandom);
    end
  endtask

  task automatic extremes();
    group_t top;
    group_t zero_negative;
    group_t held;
    group_t row;

    top = uniform_group(0, 8'd255, 5'd31);
    zero_negative = uniform_group(1, 8'd0, 5'd31);

    // largest partials of both signs and the largest exponent
    for (int column = 0; column < COLUMNS; column++) begin
      fill_column(column, uniform_group(1'(column % 2), 8'd255, 5'd31));
    end
    idle(3);
    swap_weights();
    send_row(top, 0);
    send_row(uniform_group(1, 8'd255, 5'd31), 0);
    send_row(zero_negative, 0);
    send_row(uniform_group(0, 8'd1, 5'd0), 0);
    idle(4);

    // a row with the swap uses the old weights, the row after it the new
    for (int column = 0; column < COLUMNS; column++) begin
      fill_column(column, random_group());
    end
    send_row(random_group(), 1);
    send_row(random_group(), 0);
    idle(4);

    // a swap in the cycle after a fill takes the new column, a swap in the
    // same cycle the old one
    fill_column(2, random_group());
    swap_weights();
    send_row(random_group(), 0);
    idle(1);
    fill_column(1, random_group());
    drive.bc_swap = 1;
    send_row(random_group(), 0);
    idle(1);
    swap_weights();
    send_row(random_group(), 0);
    idle(4);

    // held reset, then rows with no fill or swap
    held = uniform_group(1, 8'd255, 5'd0);
    held_reset(top, held, 6);
    idle(1);
    expect_partials(top, held, 0, "held reset");
    idle(3);
    expect_partials(top, held, 0, "held reset, idle");
    row = random_group();
    send_row(row, 0);
    send_row(top, 0);
    idle(2);
    expect_partials(row, held, 1, "first row after a held reset");
    idle(1);
    expect_partials(top, held, 1, "second row after a held reset");
    idle(4);

    // a row in each stage when reset falls
    send_row(random_group(), 0);
    send_row(random_group(), 0);
    reset_cycles(1, 1);
    idle(4);
  endtask

  // WATCHDOG
  real watchdog_us = 20.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.1f us", watchdog_us);
    $fatal(1, "watchdog");
  end

  // TESTS
  string test = "rows";
  int    seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    wrong_expected = $test$plusargs("wrong_expected");
    void'($urandom(seed));

    idle_inputs();
    drive.rst_n = 0;
    reset_cycles(6, 1);

    case (test)
      "rows": begin
        blocks(80);
      end
      "reset": begin
        traffic(4000, 3);
        blocks(4);
        reset_cycles(2, 1);
        blocks(4);
      end
      "extremes": begin
        extremes();
        traffic(400, 0);
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test);
        $fatal(1, "unknown test");
      end
    endcase

    $display("test %s seed %0d: %0d rows out, %0d resets, %0d checks, %0d hold checks, %0d errors",
             test, seed, rows_out, resets, checks, hold_checks, errors);
    // The two verdicts sit in separate branches, because a run in Verilator
    // goes on after $finish to the end of the block.
    if (errors == 0 && rows_out > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d mismatches", errors);
    end
  end

endmodule
