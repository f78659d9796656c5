// Compute tile with four stationary weight columns of the GEMM array.
module gemm_tile
  import gemm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 bc_valid,
  input  logic                                 bc_swap,
  input  logic [K-1:0]                         bc_sign,
  input  logic [K*MAG_WIDTH-1:0]               bc_mag,
  input  logic [GROUP_EXP_WIDTH-1:0]           bc_exp,

  input  logic                                 wf_valid,
  input  logic [1:0]                           wf_col,
  input  logic [K-1:0]                         wf_sign,
  input  logic [K*MAG_WIDTH-1:0]               wf_mag,
  input  logic [GROUP_EXP_WIDTH-1:0]           wf_exp,

  output logic                                 ps_valid,
  output logic [TILE_COLUMNS*PART_WIDTH-1:0]   ps_sum,
  output logic [TILE_COLUMNS*PART_EXP_WIDTH-1:0] ps_exp,

  input  logic                                 scan_en,
  // Test mode and the scan data are connected when the flow stitches the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                 test_mode,
  input  logic [1:0]                           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                           scan_out
);

  // BROADCAST ROW
  // The row ports arrive late in the cycle, so they feed these registers and nothing else.
  logic                       t0_valid_q;
  logic                       t0_swap_q;
  logic [K-1:0]               t0_row_sign_q;
  logic [K*MAG_WIDTH-1:0]     t0_row_mag_q;
  logic [GROUP_EXP_WIDTH-1:0] t0_row_exp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t0_valid_q <= 1'b0;
      t0_swap_q <= 1'b0;
    end else begin
      t0_valid_q <= bc_valid;
      t0_swap_q <= bc_swap;
    end
  end

  always_ff @(posedge clk) begin
    t0_row_sign_q <= bc_sign;
    t0_row_mag_q <= bc_mag;
    t0_row_exp_q <= bc_exp;
  end

  // WEIGHT FILL
  logic [TILE_COLUMNS-1:0]    t0_fill_q;
  logic [K-1:0]               t0_fill_sign_q;
  logic [K*MAG_WIDTH-1:0]     t0_fill_mag_q;
  logic [GROUP_EXP_WIDTH-1:0] t0_fill_exp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t0_fill_q <= '0;
    end else begin
      for (int column = 0; column < TILE_COLUMNS; column++) begin
        t0_fill_q[column] <= wf_valid && wf_col == 2'(column);
      end
    end
  end

  always_ff @(posedge clk) begin
    t0_fill_sign_q <= wf_sign;
    t0_fill_mag_q <= wf_mag;
    t0_fill_exp_q <= wf_exp;
  end

  // PIPELINE VALID
  logic t1_valid_q;
  logic t2_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid_q <= 1'b0;
      t2_valid_q <= 1'b0;
    end else begin
      t1_valid_q <= t0_valid_q;
      t2_valid_q <= t1_valid_q;
    end
  end

  assign ps_valid = t2_valid_q;

  // GATE ENABLES
  // Every gate is held open in reset.
  logic [TILE_COLUMNS-1:0] fill_enable;
  logic                    swap_enable;
  logic                    t1_enable;
  logic                    t2_enable;

  assign fill_enable = t0_fill_q | {TILE_COLUMNS{!rst_n}};
  assign swap_enable = t0_swap_q || !rst_n;
  assign t1_enable = t0_valid_q || !rst_n;
  assign t2_enable = t1_valid_q || !rst_n;

  // COLUMNS
  for (genvar column = 0; column < TILE_COLUMNS; column++) begin : col
    gemm_tile_column u_column (
      .clk         (clk),
      .scan_en     (scan_en),
      .fill_enable (fill_enable[column]),
      .swap_enable (swap_enable),
      .t1_enable   (t1_enable),
      .t2_enable   (t2_enable),
      .fill_sign   (t0_fill_sign_q),
      .fill_mag    (t0_fill_mag_q),
      .fill_exp    (t0_fill_exp_q),
      .row_sign    (t0_row_sign_q),
      .row_mag     (t0_row_mag_q),
      .row_exp     (t0_row_exp_q),
      .sum         (ps_sum[PART_WIDTH*column +: PART_WIDTH]),
      .exp         (ps_exp[PART_EXP_WIDTH*column +: PART_EXP_WIDTH])
    );
  end

  // SCAN
  assign scan_out = 2'b00;

endmodule
