// Converts a group of FP8 values to signs and magnitudes under the group's largest exponent.
module gemm_fp8_group
  import gemm_pkg::*;
(
  input  logic                          format,      // 0 E4M3, 1 E5M2
  input  logic [K*8-1:0]                data,
  output logic [K-1:0]                  sign,
  output logic [K*MAG_WIDTH-1:0]        mag,
  output logic [GROUP_EXP_WIDTH-1:0]    group_exp,
  output logic                          special      // NaN or infinity seen
);

  logic [GROUP_EXP_WIDTH-1:0]  exponent [K];
  logic [MAG_WIDTH-1:0]        significand [K];
  logic [K-1:0]                nonzero;
  logic [K-1:0]                is_special;
  logic [K-1:0]                candidate [GROUP_EXP_WIDTH:1];

  // DECODE
  // Exponents are rebased to the E5M2 scale, and a special value counts as zero.
  for (genvar k = 0; k < K; k++) begin : g_decode
    logic [7:0] value;

    assign value = data[k*8 +: 8];
    assign sign[k] = value[7];

    always_comb begin
      if (format) begin
        is_special[k] = value[6:2] == 5'd31;
        exponent[k] = (value[6:2] == 5'd0) ? 5'd1 : value[6:2];
        significand[k] = {value[6:2] != 5'd0, value[1:0], 5'b0};
      end else begin
        is_special[k] = value[6:0] == 7'h7f;
        exponent[k] = (value[6:3] == 4'd0) ? 5'd9 : {1'b0, value[6:3]} + 5'd8;
        significand[k] = {value[6:3] != 4'd0, value[2:0], 4'b0};
      end
      if (is_special[k]) begin
        significand[k] = '0;
      end
    end

    assign nonzero[k] = significand[k] != '0;
  end

  assign special = |is_special;

  // GROUP EXPONENT
  // The maximum is found one bit at a time from the top, keeping the elements that match.
  assign candidate[GROUP_EXP_WIDTH] = nonzero;

  for (genvar b = GROUP_EXP_WIDTH - 1; b >= 0; b--) begin : g_max
    logic [K-1:0] with_bit;

    for (genvar k = 0; k < K; k++) begin : g_element
      assign with_bit[k] = candidate[b+1][k] & exponent[k][b];
    end

    assign group_exp[b] = |with_bit;

    if (b > 0) begin : g_keep
      assign candidate[b] = group_exp[b] ? with_bit : candidate[b+1];
    end
  end

  // ALIGN
  for (genvar k = 0; k < K; k++) begin : g_align
    logic [GROUP_EXP_WIDTH-1:0] offset;

    assign offset = group_exp - exponent[k];
    assign mag[k*MAG_WIDTH +: MAG_WIDTH] = (offset >= GROUP_EXP_WIDTH'(MAG_WIDTH)) ? '0 : significand[k] >> offset[2:0];
  end

endmodule
