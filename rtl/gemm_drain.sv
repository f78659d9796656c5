// Reads a finished job's rows and sends them north as BF16 beats, stalling on res_out_ready.
module gemm_drain
  import gemm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // JOB
  input  logic                            start,
  input  logic [ROW_INDEX_WIDTH-1:0]      last_row,
  output logic                            busy,          // from start until the last beat is taken
  output logic                            reading,       // until every row has left the stores
  output logic                            last_taken,

  // STORE READS
  output logic [2*ACC_MACROS-1:0]         drain_acc_ce,
  output logic [1:0]                      drain_exp_ce,
  output logic [SRAM_ADDR_WIDTH-1:0]      drain_addr,
  input  logic [2*ACC_WORD_WIDTH-1:0]     acc_rdata,
  input  logic [2*ROW_EXP_WIDTH-1:0]      exp_rdata,

  // RESULTS
  output logic                            res_valid,
  input  logic                            res_out_ready,
  output logic [SRAM_WIDTH-1:0]           res_out_data
);

  localparam int BEAT_SUM_WIDTH = RESULT_LANES * SUM_WIDTH;
  localparam logic [ROW_EXP_WIDTH-1:0] BF16_EXP_OFFSET = 8'd83;  // 127 - 44

  logic                          hold;

  // REQUESTS, ONE BEAT A CYCLE
  logic                          busy_q;
  logic                          reading_q;
  logic                          request_active_q;
  logic [ROW_INDEX_WIDTH-1:0]    request_row_q;
  logic [1:0]                    request_beat_q;
  logic [ROW_INDEX_WIDTH-1:0]    last_row_q;
  logic                          request_last;

  assign request_last = (request_row_q == last_row_q) && (request_beat_q == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_active_q <= 1'b0;
      request_row_q <= '0;
      request_beat_q <= '0;
    end else if (start) begin
      request_active_q <= 1'b1;
      request_row_q <= '0;
      request_beat_q <= '0;
    end else if (request_active_q && !hold) begin
      request_active_q <= !request_last;
      request_beat_q <= request_beat_q + 1'b1;
      if (request_beat_q == 2'd3) begin
        request_row_q <= request_row_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      last_row_q <= last_row;
    end
  end

  // PRESENTED READ
  // The macro output lasts one cycle, so a stalled beat is read again at the same address.
  logic                          d0_valid_q;
  logic                          d0_last_q;
  logic [ROW_INDEX_WIDTH-1:0]    d0_row_q;
  logic [1:0]                    d0_beat_q;
  logic                          read_valid;
  logic                          read_last;
  logic [ROW_INDEX_WIDTH-1:0]    read_row;
  logic [1:0]                    read_beat;

  assign read_valid = hold ? d0_valid_q : request_active_q;
  assign read_last = hold ? d0_last_q : request_last;
  assign read_row = hold ? d0_row_q : request_row_q;
  assign read_beat = hold ? d0_beat_q : request_beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d0_valid_q <= 1'b0;
    end else begin
      d0_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    d0_last_q <= read_last;
    d0_row_q <= read_row;
    d0_beat_q <= read_beat;
  end

  // Beat q holds lanes 8q to 8q+7, which lie in halves 3q to 3q+2 of the six macros.
  localparam int HALF_WIDTH = SRAM_WIDTH / 2;
  localparam int HALVES = 2 * ACC_MACROS;

  logic [ACC_MACROS-1:0]         read_macros;
  logic [HALVES-1:0]             read_halves;

  always_comb begin
    case (read_beat)
      2'd0: read_halves = 12'b000000_000111;
      2'd1: read_halves = 12'b000000_111000;
      2'd2: read_halves = 12'b000111_000000;
      default: read_halves = 12'b111000_000000;
    endcase
  end

  for (genvar pair = 0; pair < ACC_MACROS; pair++) begin : g_macro_read
    assign read_macros[pair] = |read_halves[2*pair +: 2];
  end

  // Each bank gets its enables at a constant index. A part-select placed by the row
  // bit was read by Yosys as a select with a negative offset for the odd bank.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_read
    logic read;

    assign read = read_valid && read_row[0] == 1'(bank);
    assign drain_acc_ce[bank*ACC_MACROS +: ACC_MACROS] = {ACC_MACROS{read}} & read_macros;
    assign drain_exp_ce[bank] = read;
  end

  assign drain_addr = read_row[ROW_INDEX_WIDTH-1:1];

  // D1: CAPTURE AT THE MACROS
  // Each pair position captures the word of the bank being read beside its two macros,
  // so the read cycle carries no wire across the spine. A half that is no part of the
  // beat is captured as zero, so D2 only ORs the halves.
  logic                          d1_valid_q;
  logic                          d1_last_q;
  logic [ROW_EXP_WIDTH-1:0]      d1_exp_q;
  logic [ACC_WORD_WIDTH-1:0]     d1_halves;
  logic                          d0_gclk;

  for (genvar pair = 0; pair < ACC_MACROS; pair++) begin : g_pair
    logic [1:0]                  d0_even_half_q;
    logic [1:0]                  d0_odd_half_q;
    logic                        d0_pair_gclk;
    logic                        d1_used_q;
    logic [SRAM_WIDTH-1:0]       d1_word_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        d0_even_half_q <= '0;
        d0_odd_half_q <= '0;
        d1_used_q <= 1'b0;
      end else begin
        d0_even_half_q <= (read_valid && !read_row[0]) ? read_halves[2*pair +: 2] : 2'b00;
        d0_odd_half_q <= (read_valid && read_row[0]) ? read_halves[2*pair +: 2] : 2'b00;
        if (!hold) begin
          d1_used_q <= |{d0_even_half_q, d0_odd_half_q};
        end
      end
    end

    // The clock also runs the beat after a use, to clear the word.
    gemm_icg u_icg_word (
      .clk     (clk),
      .en      (((|{d0_even_half_q, d0_odd_half_q, d1_used_q}) & ~hold) | ~rst_n),
      .test_en (scan_en),
      .gclk    (d0_pair_gclk)
    );

    for (genvar half = 0; half < 2; half++) begin : g_half
      localparam int EVEN = pair*SRAM_WIDTH + half*HALF_WIDTH;
      localparam int ODD = (ACC_MACROS + pair)*SRAM_WIDTH + half*HALF_WIDTH;

      always_ff @(posedge d0_pair_gclk) begin
        d1_word_q[half*HALF_WIDTH +: HALF_WIDTH] <= (acc_rdata[EVEN +: HALF_WIDTH] & {HALF_WIDTH{d0_even_half_q[half]}})
                                                  | (acc_rdata[ODD +: HALF_WIDTH] & {HALF_WIDTH{d0_odd_half_q[half]}});
      end
    end

    assign d1_halves[pair*SRAM_WIDTH +: SRAM_WIDTH] = d1_word_q;
  end

  gemm_icg u_icg_d1 (
    .clk     (clk),
    .en      ((d0_valid_q & ~hold) | ~rst_n),
    .test_en (scan_en),
    .gclk    (d0_gclk)
  );

  always_ff @(posedge d0_gclk) begin
    d1_exp_q <= exp_rdata[d0_row_q[0]*ROW_EXP_WIDTH +: ROW_EXP_WIDTH];
  end

  // D2: BEAT SELECT
  // Slot k of the beat is the OR of halves k, k+3, k+6 and k+9, of which only the beat's own is set.
  logic                          d2_valid_q;
  logic                          d2_last_q;
  logic [BEAT_SUM_WIDTH-1:0]     d2_sums_q;
  logic [ROW_EXP_WIDTH-1:0]      d2_exp_q;
  logic [BEAT_SUM_WIDTH-1:0]     d1_sums;
  logic                          d1_gclk;

  always_comb begin
    d1_sums = '0;
    for (int beat = 0; beat < 4; beat++) begin
      d1_sums = d1_sums | d1_halves[beat*BEAT_SUM_WIDTH +: BEAT_SUM_WIDTH];
    end
  end

  gemm_icg u_icg_d2 (
    .clk     (clk),
    .en      ((d1_valid_q & ~hold) | ~rst_n),
    .test_en (scan_en),
    .gclk    (d1_gclk)
  );

  always_ff @(posedge d1_gclk) begin
    d2_sums_q <= d1_sums;
    d2_exp_q <= d1_exp_q;
  end

  // D3 TO D5: CONVERSION
  logic                          d3_valid_q;
  logic                          d3_last_q;
  logic [ROW_EXP_WIDTH-1:0]      d3_exp_q;
  logic                          d2_gclk;
  logic                          d4_valid_q;
  logic                          d4_last_q;
  logic [ROW_EXP_WIDTH-1:0]      d4_exp_bias_q;
  logic                          d3_gclk;
  logic [SRAM_WIDTH-1:0]         d4_result;

  gemm_icg u_icg_d3 (
    .clk     (clk),
    .en      ((d2_valid_q & ~hold) | ~rst_n),
    .test_en (scan_en),
    .gclk    (d2_gclk)
  );

  gemm_icg u_icg_d4 (
    .clk     (clk),
    .en      ((d3_valid_q & ~hold) | ~rst_n),
    .test_en (scan_en),
    .gclk    (d3_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid_q <= 1'b0;
      d1_last_q <= 1'b0;
      d2_valid_q <= 1'b0;
      d2_last_q <= 1'b0;
      d3_valid_q <= 1'b0;
      d3_last_q <= 1'b0;
      d4_valid_q <= 1'b0;
      d4_last_q <= 1'b0;
    end else if (!hold) begin
      d1_valid_q <= d0_valid_q;
      d1_last_q <= d0_valid_q & d0_last_q;
      d2_valid_q <= d1_valid_q;
      d2_last_q <= d1_last_q;
      d3_valid_q <= d2_valid_q;
      d3_last_q <= d2_last_q;
      d4_valid_q <= d3_valid_q;
      d4_last_q <= d3_last_q;
    end
  end

  always_ff @(posedge d2_gclk) begin
    d3_exp_q <= d2_exp_q;
  end

  always_ff @(posedge d3_gclk) begin
    d4_exp_bias_q <= d3_exp_q + BF16_EXP_OFFSET;
  end

  for (genvar i = 0; i < RESULT_LANES; i++) begin : g_lane
    gemm_bf16 u_bf16 (
      .d2_clk   (d2_gclk),
      .d3_clk   (d3_gclk),
      .sum      (d2_sums_q[i*SUM_WIDTH +: SUM_WIDTH]),
      .exp_bias (d4_exp_bias_q),
      .result   (d4_result[i*BF16_WIDTH +: BF16_WIDTH])
    );
  end

  // OUTPUT REGISTER AND SKID
  // The skid register turns the stall into a registered hold for everything behind it.
  logic                          res_valid_q;
  logic                          res_last_q;
  logic [SRAM_WIDTH-1:0]         res_data_q;
  logic                          skid_valid_q;
  logic                          skid_last_q;
  logic [SRAM_WIDTH-1:0]         skid_data_q;
  logic                          taken;
  logic                          res_load;
  logic                          skid_load;

  assign hold = skid_valid_q;
  assign taken = res_valid_q & res_out_ready;
  assign res_load = skid_valid_q ? taken : (d4_valid_q & (taken | ~res_valid_q));
  assign skid_load = ~skid_valid_q & d4_valid_q & res_valid_q & ~taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
      res_last_q <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_last_q <= 1'b0;
    end else begin
      if (res_load) begin
        res_valid_q <= 1'b1;
        res_last_q <= skid_valid_q ? skid_last_q : d4_last_q;
      end else if (taken) begin
        res_valid_q <= 1'b0;
        res_last_q <= 1'b0;
      end
      if (skid_load) begin
        skid_valid_q <= 1'b1;
        skid_last_q <= d4_last_q;
      end else if (taken) begin
        skid_valid_q <= 1'b0;
        skid_last_q <= 1'b0;
      end
    end
  end

  // The loads follow res_out_ready, so they enable the registers directly rather than
  // through clock gates, whose clock pins sit early in the tree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_data_q <= '0;
    end else if (res_load) begin
      res_data_q <= skid_valid_q ? skid_data_q : d4_result;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data_q <= d4_result;
    end
  end

  assign res_valid = res_valid_q;
  assign res_out_data = res_data_q;
  assign last_taken = taken & res_last_q;

  // JOB STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      reading_q <= 1'b0;
    end else begin
      if (start) begin
        busy_q <= 1'b1;
      end else if (last_taken) begin
        busy_q <= 1'b0;
      end
      if (start) begin
        reading_q <= 1'b1;
      end else if (d0_valid_q && d0_last_q && !hold) begin
        reading_q <= 1'b0;
      end
    end
  end

  assign busy = busy_q;
  assign reading = reading_q;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy_q);

endmodule
