// SRAM macro with the self-test multiplexer and read comparator.
module gemm_sram #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,

  input  logic             bist_on,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_wdata,
  // The narrow macros use the low select bits alone, so their runs of 32 and 64
  // bits are solid.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]       bist_select,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             bist_check,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic             bist_fail
);

  localparam int SELECT_BITS = $clog2(WIDTH);

  // SELF-TEST INPUT REGISTERS
  logic       m2_on_q;
  logic       m2_ce_q;
  logic       m2_we_q;
  logic       m2_check_q;
  logic       m2_clear_q;
  logic [7:0] m2_addr_q;
  logic       m2_wdata_q;
  logic [SELECT_BITS-1:0] m2_select_q;
  logic       m2_expect_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_on_q <= 1'b0;
      m2_ce_q <= 1'b0;
      m2_we_q <= 1'b0;
      m2_check_q <= 1'b0;
      m2_clear_q <= 1'b0;
    end else begin
      m2_on_q <= bist_on;
      m2_ce_q <= bist_ce;
      m2_we_q <= bist_we;
      m2_check_q <= bist_check;
      m2_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    m2_addr_q <= bist_addr;
    m2_wdata_q <= bist_wdata;
    m2_select_q <= bist_select[SELECT_BITS-1:0];
    m2_expect_q <= bist_expect;
  end

  // BACKGROUND
  // Bit i of the background is bit k of i for a run length of 2**k, so every pair
  // of bits in a word differs in one of the backgrounds. The select is one-hot or
  // zero (an assertion below), so a background is set by the low three bits of the
  // bit index (solid words and runs of 1 to 4 bits) or by the high bits alone
  // (runs of 8 bits and more). The wrapper builds one value for each of the 8 low
  // classes and each of the high classes from registers, in place of a word, and
  // bit i of a self-test word is the OR of its two classes' values, of which the
  // unselected one is 0.
  localparam int LOW_BITS = 3;
  localparam int HIGH_BITS = SELECT_BITS - LOW_BITS;
  localparam int LOWS = 1 << LOW_BITS;
  localparam int HIGHS = 1 << HIGH_BITS;

  logic [LOW_BITS-1:0]  low_select;
  logic [HIGH_BITS-1:0] high_select;
  logic                 high_run;

  assign low_select = m2_select_q[LOW_BITS-1:0];
  assign high_select = m2_select_q[SELECT_BITS-1:LOW_BITS];
  assign high_run = |high_select;

  // Value of each class in the word that the macro is written with.
  logic [LOWS-1:0]  write_low;
  logic [HIGHS-1:0] write_high;

  always_comb begin
    for (int j = 0; j < LOWS; j++)
      write_low[j] = m2_on_q && !high_run && (|(low_select & LOW_BITS'(j)) ^ m2_wdata_q);
    for (int h = 0; h < HIGHS; h++)
      write_high[h] = m2_on_q && high_run && (|(high_select & HIGH_BITS'(h)) ^ m2_wdata_q);
  end

  // MACRO
  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;

  assign macro_ce = m2_on_q ? m2_ce_q : ce;
  assign macro_we = m2_on_q ? m2_we_q : we;
  assign macro_addr = m2_on_q ? m2_addr_q : addr;

  always_comb
    for (int i = 0; i < WIDTH; i++)
      macro_wdata[i] = (wdata[i] && !m2_on_q) || write_low[i % LOWS] || write_high[i / LOWS];

  if (WIDTH == 32) begin : g_narrow
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (rdata)
    );
  end else begin : g_wide
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (rdata)
    );
  end

  // READ COMPARE
  // The read word is compared class by class, with no expected word: a low class
  // (the bits i + 8n) or a high class (the bits 8h to 8h + 7) fails when one of
  // its bits is 0 where the class expects 1, or 1 where it expects 0. The expected
  // value of each class comes from registers only, so the read data meet only the
  // class reductions before the OR. The background is that of the access behind
  // the read, which the engine keeps equal across the compare.
  logic                  m3_check_q;
  logic                  m3_expect_q;
  logic                  m4_fail_q;
  logic [LOWS-1:0]       expect_low_one;
  logic [LOWS-1:0]       expect_low_zero;
  logic [HIGHS-1:0]      expect_high_one;
  logic [HIGHS-1:0]      expect_high_zero;
  logic [LOWS-1:0]       low_any_one;
  logic [LOWS-1:0]       low_any_zero;
  logic [HIGHS-1:0]      high_any_one;
  logic [HIGHS-1:0]      high_any_zero;
  logic                  mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n)
      m3_check_q <= 1'b0;
    else
      m3_check_q <= m2_check_q;
  end

  always_ff @(posedge clk) begin
    m3_expect_q <= m2_expect_q;
  end

  always_comb begin
    for (int j = 0; j < LOWS; j++) begin
      expect_low_one[j] = !high_run && (|(low_select & LOW_BITS'(j)) ^ m3_expect_q);
      expect_low_zero[j] = !high_run && !(|(low_select & LOW_BITS'(j)) ^ m3_expect_q);
    end
    for (int h = 0; h < HIGHS; h++) begin
      expect_high_one[h] = high_run && (|(high_select & HIGH_BITS'(h)) ^ m3_expect_q);
      expect_high_zero[h] = high_run && !(|(high_select & HIGH_BITS'(h)) ^ m3_expect_q);
    end
    low_any_one = '0;
    low_any_zero = '0;
    high_any_one = '0;
    high_any_zero = '0;
    for (int i = 0; i < WIDTH; i++) begin
      low_any_one[i % LOWS] = low_any_one[i % LOWS] | rdata[i];
      low_any_zero[i % LOWS] = low_any_zero[i % LOWS] | !rdata[i];
      high_any_one[i / LOWS] = high_any_one[i / LOWS] | rdata[i];
      high_any_zero[i / LOWS] = high_any_zero[i / LOWS] | !rdata[i];
    end
  end

  assign mismatch = |(expect_low_one & low_any_zero) || |(expect_low_zero & low_any_one)
                 || |(expect_high_one & high_any_zero) || |(expect_high_zero & high_any_one);

  always_ff @(posedge clk) begin
    if (!rst_n)
      m4_fail_q <= 1'b0;
    else if (m2_clear_q)
      m4_fail_q <= 1'b0;
    else if (m3_check_q && mismatch)
      m4_fail_q <= 1'b1;
  end

  assign bist_fail = m4_fail_q;

  // CHECKS
  // The layout times the paths from the background select into the compare register
  // over two cycles, so the select must not move in the cycle before a compare.
  assert property (@(posedge clk) disable iff (!rst_n) m3_check_q |-> $stable(m2_select_q))
    else $error("background select moved in the cycle before a compare");

  // The class values stand for the background only while the select is one-hot or
  // zero, in a self-test and in the compare after its last read.
  assert property (@(posedge clk) disable iff (!rst_n) (m2_on_q || m3_check_q) |-> $onehot0(m2_select_q))
    else $error("background select is not one-hot or zero during a self-test");

endmodule
