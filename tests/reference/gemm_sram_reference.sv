// Release 1.0.1 SRAM wrapper (7a4173e), renamed, as the reference of the wrapper proof.
module gemm_sram_reference #(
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
  // of bits in a word differs in one of the backgrounds.
  logic [WIDTH-1:0] background;

  always_comb
    for (int i = 0; i < WIDTH; i++)
      background[i] = |(m2_select_q & SELECT_BITS'(i));

  // MACRO
  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;

  assign macro_ce = m2_on_q ? m2_ce_q : ce;
  assign macro_we = m2_on_q ? m2_we_q : we;
  assign macro_addr = m2_on_q ? m2_addr_q : addr;
  assign macro_wdata = m2_on_q ? background ^ {WIDTH{m2_wdata_q}} : wdata;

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
  // The expected word comes from registers only, so the read data meet one gate
  // before the OR tree. The background is that of the access behind the read,
  // which the engine keeps equal across the compare.
  logic             m3_check_q;
  logic             m3_expect_q;
  logic             m4_fail_q;
  logic [WIDTH-1:0] expected;
  logic             mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n)
      m3_check_q <= 1'b0;
    else
      m3_check_q <= m2_check_q;
  end

  always_ff @(posedge clk) begin
    m3_expect_q <= m2_expect_q;
  end

  assign expected = background ^ {WIDTH{m3_expect_q}};
  assign mismatch = |(rdata ^ expected);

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

endmodule
