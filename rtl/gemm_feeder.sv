// Writes activation beats into their bank, then reads, converts and broadcasts one row a cycle.
module gemm_feeder
  import gemm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // SOUTH BEATS
  input  logic                            act_fire,
  input  logic                            act_fill_bank,
  input  logic [SRAM_ADDR_WIDTH-1:0]      act_fill_addr,
  input  logic [ACT_BEAT_WIDTH-1:0]       act_in_data,

  // ROW ISSUE
  input  logic                            issue_valid,
  input  logic [ROW_INDEX_WIDTH-1:0]      issue_row,
  input  logic                            issue_bank,
  input  logic                            issue_swap,
  input  logic                            issue_first,
  input  logic [GROUP_EXP_WIDTH-1:0]      issue_weight_max,
  input  logic                            issue_slot,
  input  logic                            issue_format,

  // ACTIVATION STORE, MACRO 2 * BANK + HALF
  output logic [3:0]                      act_ce,
  output logic [3:0]                      act_we,
  output logic [2*SRAM_ADDR_WIDTH-1:0]    act_addr,
  output logic [ACT_BEAT_WIDTH-1:0]       act_wdata,
  input  logic [4*SRAM_WIDTH-1:0]         act_rdata,

  // BROADCAST TO THE TILES
  output logic                            bc_valid,
  output logic                            bc_swap,
  output logic [K-1:0]                    bc_sign,
  output logic [K*MAG_WIDTH-1:0]          bc_mag,        // south tile row
  output logic [GROUP_EXP_WIDTH-1:0]      bc_exp,
  output logic [K*MAG_WIDTH-1:0]          bc_mag_north,  // north tile row, same values
  output logic [GROUP_EXP_WIDTH-1:0]      bc_exp_north,

  // ROW TO THE ACCUMULATOR
  output logic                            f1_valid,
  output logic [ROW_INDEX_WIDTH-1:0]      f1_row,
  output logic                            f1_first,
  output logic                            f2_valid,
  output logic [ROW_INDEX_WIDTH-1:0]      f2_row,
  output logic                            f2_first,
  output logic [GROUP_EXP_WIDTH-1:0]      f2_row_exp,
  output logic [GROUP_EXP_WIDTH-1:0]      f2_weight_max,

  // SPECIAL VALUES
  output logic                            nan_seen,
  output logic                            nan_slot
);

  // SOUTH INPUT REGISTER
  logic                          s1_valid_q;
  logic                          s1_bank_q;
  logic [SRAM_ADDR_WIDTH-1:0]    s1_addr_q;
  logic [ACT_BEAT_WIDTH-1:0]     s1_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= act_fire;
    end
  end

  // Bank, address and data are captured in every cycle and used only in the cycle after
  // a transfer, when s1_valid_q writes them. The handshake then drives no enable of these
  // 262 registers, whose buffer tree made it the second class of setup misses at the top.
  always_ff @(posedge clk) begin
    s1_bank_q <= act_fill_bank;
    s1_addr_q <= act_fill_addr;
    s1_data_q <= act_in_data;
  end

  // STORE PORTS
  // A bank is written only while empty and read only while full, so the two never meet.
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic write;
    logic read;

    assign write = s1_valid_q & (s1_bank_q == 1'(m / 2));
    assign read = issue_valid & (issue_bank == 1'(m / 2)) & (issue_row[0] == 1'(m % 2));
    assign act_ce[m] = write | read;
    assign act_we[m] = write;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign act_addr[b*SRAM_ADDR_WIDTH +: SRAM_ADDR_WIDTH] = (s1_valid_q && s1_bank_q == 1'(b)) ? s1_addr_q : issue_row[ROW_INDEX_WIDTH-1:1];
  end

  assign act_wdata = s1_data_q;

  // F0: READ CAPTURED
  logic                          f0_valid_q;
  logic [ROW_INDEX_WIDTH-1:0]    f0_row_q;
  logic                          f0_bank_q;
  logic                          f0_swap_q;
  logic                          f0_first_q;
  logic [GROUP_EXP_WIDTH-1:0]    f0_weight_max_q;
  logic                          f0_slot_q;
  logic                          f0_format_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f0_valid_q <= 1'b0;
      f0_swap_q <= 1'b0;
    end else begin
      f0_valid_q <= issue_valid;
      f0_swap_q <= issue_valid & issue_swap;
    end
  end

  always_ff @(posedge clk) begin
    f0_row_q <= issue_row;
    f0_bank_q <= issue_bank;
    f0_first_q <= issue_first;
    f0_weight_max_q <= issue_weight_max;
    f0_slot_q <= issue_slot;
    f0_format_q <= issue_format;
  end

  assign bc_swap = f0_swap_q;

  // F1: ROW HALF SELECTED AND DECODED
  logic                          f1_valid_q;
  logic [ROW_INDEX_WIDTH-1:0]    f1_row_q;
  logic                          f1_first_q;
  logic [GROUP_EXP_WIDTH-1:0]    f1_weight_max_q;
  logic                          f1_slot_q;
  logic                          f1_special_q;
  logic [K-1:0]                  f1_sign_q;
  logic [K*GROUP_EXP_WIDTH-1:0]  f1_exp_q;
  logic [K*SIG_WIDTH-1:0]        f1_sig_q;
  logic [EXP_VALUES-1:0]         f1_present_q;
  logic                          f0_gclk;
  logic [K-1:0]                  f0_sign;
  logic [K*GROUP_EXP_WIDTH-1:0]  f0_exp;
  logic [K*SIG_WIDTH-1:0]        f0_sig;
  logic [EXP_VALUES-1:0]         f0_present;
  logic                          f0_special;
  logic [GROUP_EXP_WIDTH-1:0]    f1_row_exp;

  gemm_fp8_group u_convert (
    .format          (f0_format_q),
    .data            (act_rdata[{f0_bank_q, f0_row_q[0]}*SRAM_WIDTH +: SRAM_WIDTH]),
    .decoded_sign    (f0_sign),
    .decoded_exp     (f0_exp),
    .decoded_sig     (f0_sig),
    .decoded_present (f0_present),
    .special         (f0_special),
    .align_exp       (f1_exp_q),
    .align_sig       (f1_sig_q),
    .align_present   (f1_present_q),
    .mag             (bc_mag),
    .group_exp       (f1_row_exp)
  );

  gemm_icg u_icg_f1 (
    .clk     (clk),
    .en      (f0_valid_q | ~rst_n),
    .test_en (scan_en),
    .gclk    (f0_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid_q <= 1'b0;
      f1_special_q <= 1'b0;
    end else begin
      f1_valid_q <= f0_valid_q;
      f1_special_q <= f0_valid_q & f0_special;
    end
  end

  always_ff @(posedge clk) begin
    f1_row_q <= f0_row_q;
    f1_first_q <= f0_first_q;
    f1_weight_max_q <= f0_weight_max_q;
    f1_slot_q <= f0_slot_q;
  end

  always_ff @(posedge f0_gclk) begin
    f1_sign_q <= f0_sign;
    f1_exp_q <= f0_exp;
    f1_sig_q <= f0_sig;
    f1_present_q <= f0_present;
  end

  // NORTH COPY OF THE ALIGN HALF
  // The tile rows lie either side of the SRAM spine. With one align half, its logic sat
  // by one row and its outputs crossed the spine to the other, which made the broadcast
  // into the far tiles the largest class of setup misses at the top. The north row gets
  // registers and align logic of its own; the decode half of this copy drives nothing.
  logic [K*GROUP_EXP_WIDTH-1:0]  f1_exp_north_q;
  logic [K*SIG_WIDTH-1:0]        f1_sig_north_q;
  logic [EXP_VALUES-1:0]         f1_present_north_q;

  always_ff @(posedge f0_gclk) begin
    f1_exp_north_q <= f0_exp;
    f1_sig_north_q <= f0_sig;
    f1_present_north_q <= f0_present;
  end

  gemm_fp8_group u_convert_north (
    .format          (1'b0),
    .data            ('0),
    .decoded_sign    (),
    .decoded_exp     (),
    .decoded_sig     (),
    .decoded_present (),
    .special         (),
    .align_exp       (f1_exp_north_q),
    .align_sig       (f1_sig_north_q),
    .align_present   (f1_present_north_q),
    .mag             (bc_mag_north),
    .group_exp       (bc_exp_north)
  );

  assign f1_valid = f1_valid_q;
  assign f1_row = f1_row_q;
  assign f1_first = f1_first_q;

  // F2: ALIGNED ROW DRIVEN TO THE TILE INPUT REGISTERS
  assign bc_valid = f1_valid_q;
  assign bc_sign = f1_sign_q;
  assign bc_exp = f1_row_exp;

  logic                          f2_valid_q;
  logic [ROW_INDEX_WIDTH-1:0]    f2_row_q;
  logic                          f2_first_q;
  logic [GROUP_EXP_WIDTH-1:0]    f2_row_exp_q;
  logic [GROUP_EXP_WIDTH-1:0]    f2_weight_max_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid_q <= 1'b0;
    end else begin
      f2_valid_q <= f1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    f2_row_q <= f1_row_q;
    f2_first_q <= f1_first_q;
    f2_row_exp_q <= f1_row_exp;
    f2_weight_max_q <= f1_weight_max_q;
  end

  assign f2_valid = f2_valid_q;
  assign f2_row = f2_row_q;
  assign f2_first = f2_first_q;
  assign f2_row_exp = f2_row_exp_q;
  assign f2_weight_max = f2_weight_max_q;
  assign nan_seen = f1_special_q;
  assign nan_slot = f1_slot_q;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) (s1_valid_q && issue_valid) |-> (s1_bank_q != issue_bank));

endmodule
