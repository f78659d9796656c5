// Writes weight beats into their bank, then converts a block column by column into the tile shadow registers.
module gemm_loader
  import gemm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // SOUTH BEATS
  input  logic                            wgt_fire,
  input  logic                            wgt_fill_bank,
  input  logic [4:0]                      wgt_fill_addr,
  input  logic [WGT_BEAT_WIDTH-1:0]       wgt_in_data,

  // BLOCK LOAD
  input  logic                            load_start,
  input  logic                            load_bank,
  input  logic                            load_format,
  output logic                            bank_free,     // last column read this cycle
  output logic                            load_done,     // shadow may be swapped from this cycle
  output logic [GROUP_EXP_WIDTH-1:0]      weight_max,
  output logic                            nan_seen,

  // WEIGHT STORE, ONE MACRO A BANK
  output logic [1:0]                      wgt_ce,
  output logic [1:0]                      wgt_we,
  output logic [2*SRAM_ADDR_WIDTH-1:0]    wgt_addr,
  output logic [WGT_BEAT_WIDTH-1:0]       wgt_wdata,
  input  logic [2*SRAM_WIDTH-1:0]         wgt_rdata,

  // FILL BUS TO THE TILES
  output logic [TILES-1:0]                wf_valid,
  output logic [1:0]                      wf_col,
  output logic [K-1:0]                    wf_sign,
  output logic [K*MAG_WIDTH-1:0]          wf_mag,
  output logic [GROUP_EXP_WIDTH-1:0]      wf_exp
);

  // SOUTH INPUT REGISTER
  logic                          s1_valid_q;
  logic                          s1_bank_q;
  logic [4:0]                    s1_addr_q;
  logic [WGT_BEAT_WIDTH-1:0]     s1_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= wgt_fire;
    end
  end

  // Captured in every cycle and written only after a transfer, as in the feeder.
  always_ff @(posedge clk) begin
    s1_bank_q <= wgt_fill_bank;
    s1_addr_q <= wgt_fill_addr;
    s1_data_q <= wgt_in_data;
  end

  // COLUMN READS
  logic                          read_active_q;
  logic                          read_bank_q;
  logic                          read_format_q;
  logic [4:0]                    read_col_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
      read_col_q <= '0;
    end else if (load_start) begin
      read_active_q <= 1'b1;
      read_col_q <= '0;
    end else if (read_active_q) begin
      read_active_q <= read_col_q != 5'd31;
      read_col_q <= read_col_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      read_bank_q <= load_bank;
      read_format_q <= load_format;
    end
  end

  assign bank_free = read_active_q & (read_col_q == 5'd31);

  // STORE PORTS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write;

    assign write = s1_valid_q & (s1_bank_q == 1'(b));
    assign wgt_ce[b] = write | (read_active_q & (read_bank_q == 1'(b)));
    assign wgt_we[b] = write;
    assign wgt_addr[b*SRAM_ADDR_WIDTH +: SRAM_ADDR_WIDTH] = SRAM_ADDR_WIDTH'(write ? s1_addr_q : read_col_q);
  end

  assign wgt_wdata = s1_data_q;

  // W0: READ CAPTURED
  logic                          w0_valid_q;
  logic                          w0_bank_q;
  logic [4:0]                    w0_col_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w0_valid_q <= 1'b0;
    end else begin
      w0_valid_q <= read_active_q;
    end
  end

  always_ff @(posedge clk) begin
    w0_bank_q <= read_bank_q;
    w0_col_q <= read_col_q;
  end

  // W1: COLUMN REGISTERED
  logic                          w1_valid_q;
  logic [4:0]                    w1_col_q;
  logic [WGT_BEAT_WIDTH-1:0]     w1_word_q;
  logic                          w0_gclk;

  gemm_icg u_icg_w1 (
    .clk     (clk),
    .en      (w0_valid_q | ~rst_n),
    .test_en (scan_en),
    .gclk    (w0_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1_valid_q <= 1'b0;
    end else begin
      w1_valid_q <= w0_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    w1_col_q <= w0_col_q;
  end

  always_ff @(posedge w0_gclk) begin
    w1_word_q <= wgt_rdata[w0_bank_q*SRAM_WIDTH +: SRAM_WIDTH];
  end

  // W2: COLUMN DECODED
  logic                          w2_valid_q;
  logic [4:0]                    w2_col_q;
  logic                          w2_special_q;
  logic [K-1:0]                  w2_sign_q;
  logic [K*GROUP_EXP_WIDTH-1:0]  w2_exp_q;
  logic [K*SIG_WIDTH-1:0]        w2_sig_q;
  logic [EXP_VALUES-1:0]         w2_present_q;
  logic                          w1_gclk;
  logic [K-1:0]                  w1_sign;
  logic [K*GROUP_EXP_WIDTH-1:0]  w1_exp;
  logic [K*SIG_WIDTH-1:0]        w1_sig;
  logic [EXP_VALUES-1:0]         w1_present;
  logic                          w1_special;
  logic [K*MAG_WIDTH-1:0]        w2_mag;
  logic [GROUP_EXP_WIDTH-1:0]    w2_group_exp;

  gemm_fp8_group u_convert (
    .format          (read_format_q),
    .data            (w1_word_q),
    .decoded_sign    (w1_sign),
    .decoded_exp     (w1_exp),
    .decoded_sig     (w1_sig),
    .decoded_present (w1_present),
    .special         (w1_special),
    .align_exp       (w2_exp_q),
    .align_sig       (w2_sig_q),
    .align_present   (w2_present_q),
    .mag             (w2_mag),
    .group_exp       (w2_group_exp)
  );

  gemm_icg u_icg_w2 (
    .clk     (clk),
    .en      (w1_valid_q | ~rst_n),
    .test_en (scan_en),
    .gclk    (w1_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_valid_q <= 1'b0;
      w2_special_q <= 1'b0;
    end else begin
      w2_valid_q <= w1_valid_q;
      w2_special_q <= w1_valid_q & w1_special;
    end
  end

  always_ff @(posedge clk) begin
    w2_col_q <= w1_col_q;
  end

  always_ff @(posedge w1_gclk) begin
    w2_sign_q <= w1_sign;
    w2_exp_q <= w1_exp;
    w2_sig_q <= w1_sig;
    w2_present_q <= w1_present;
  end

  // W3: ALIGNED COLUMN ON THE FILL BUS
  logic [TILES-1:0]              w3_valid_q;
  logic                          w3_last_q;
  logic [1:0]                    w3_col_q;
  logic [K-1:0]                  w3_sign_q;
  logic [K*MAG_WIDTH-1:0]        w3_mag_q;
  logic [GROUP_EXP_WIDTH-1:0]    w3_exp_q;
  logic [GROUP_EXP_WIDTH-1:0]    w3_weight_max_q;
  logic                          w2_gclk;

  gemm_icg u_icg_w3 (
    .clk     (clk),
    .en      (w2_valid_q | ~rst_n),
    .test_en (scan_en),
    .gclk    (w2_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w3_valid_q <= '0;
      w3_last_q <= 1'b0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        w3_valid_q[t] <= w2_valid_q & (w2_col_q[4:2] == 3'(t));
      end
      w3_last_q <= w2_valid_q & (w2_col_q == 5'd31);
    end
  end

  always_ff @(posedge w2_gclk) begin
    w3_col_q <= w2_col_q[1:0];
    w3_sign_q <= w2_sign_q;
    w3_mag_q <= w2_mag;
    w3_exp_q <= w2_group_exp;
    if (w2_col_q == '0 || w2_group_exp > w3_weight_max_q) begin
      w3_weight_max_q <= w2_group_exp;
    end
  end

  assign wf_valid = w3_valid_q;
  assign wf_col = w3_col_q;
  assign wf_sign = w3_sign_q;
  assign wf_mag = w3_mag_q;
  assign wf_exp = w3_exp_q;
  assign weight_max = w3_weight_max_q;
  assign nan_seen = w2_special_q;

  // SWAP GAP
  // The tile writes its shadow two edges after wf_valid, so the swap waits three more cycles.
  logic [1:0]                    gap_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_q <= '0;
    end else begin
      gap_q <= {gap_q[0], w3_last_q};
    end
  end

  assign load_done = gap_q[1];

endmodule
