// Converts a group of FP8 values to signs and magnitudes under the group's largest exponent.
module gemm_fp8_group
  import gemm_pkg::*;
(
  // DECODE HALF
  input  logic                           format,          // 0 E4M3, 1 E5M2
  input  logic [K*8-1:0]                 data,
  output logic [K-1:0]                   decoded_sign,
  output logic [K*GROUP_EXP_WIDTH-1:0]   decoded_exp,
  output logic [K*SIG_WIDTH-1:0]         decoded_sig,
  output logic [EXP_VALUES-1:0]          decoded_present,  // exponents held by a nonzero element
  output logic                           special,          // NaN or infinity seen

  // ALIGN HALF
  input  logic [K*GROUP_EXP_WIDTH-1:0]   align_exp,
  input  logic [K*SIG_WIDTH-1:0]         align_sig,
  input  logic [EXP_VALUES-1:0]          align_present,
  output logic [K*MAG_WIDTH-1:0]         mag,
  output logic [GROUP_EXP_WIDTH-1:0]     group_exp
);

  // The two halves share no signal, so a caller may put its pipeline register between them.

  // DECODE
  // Exponents are rebased to the E5M2 scale. The significand keeps its four top bits,
  // and a special value counts as zero.
  logic [K-1:0]                  is_special;
  logic [EXP_VALUES-1:0]         present [K];

  for (genvar k = 0; k < K; k++) begin : g_decode
    logic [7:0]                  value;
    logic [GROUP_EXP_WIDTH-1:0]  exponent;
    logic [SIG_WIDTH-1:0]        sig;

    assign value = data[k*8 +: 8];

    always_comb begin
      if (format) begin
        is_special[k] = value[6:2] == 5'd31;
        exponent = (value[6:2] == 5'd0) ? 5'd1 : value[6:2];
        sig = {value[6:2] != 5'd0, value[1:0], 1'b0};
      end else begin
        is_special[k] = value[6:0] == 7'h7f;
        exponent = (value[6:3] == 4'd0) ? 5'd9 : {1'b0, value[6:3]} + 5'd8;
        sig = {value[6:3] != 4'd0, value[2:0]};
      end
      if (is_special[k]) begin
        sig = '0;
      end
      present[k] = '0;
      present[k][exponent] = sig != '0;
    end

    assign decoded_sign[k] = value[7];
    assign decoded_exp[k*GROUP_EXP_WIDTH +: GROUP_EXP_WIDTH] = exponent;
    assign decoded_sig[k*SIG_WIDTH +: SIG_WIDTH] = sig;
  end

  always_comb begin
    decoded_present = '0;
    for (int k = 0; k < K; k++) begin
      decoded_present = decoded_present | present[k];
    end
  end

  assign special = |is_special;

  // GROUP EXPONENT
  always_comb begin
    group_exp = '0;
    for (int e = 0; e < EXP_VALUES; e++) begin
      if (align_present[e]) begin
        group_exp = GROUP_EXP_WIDTH'(e);
      end
    end
  end

  // ALIGN
  for (genvar k = 0; k < K; k++) begin : g_align
    logic [GROUP_EXP_WIDTH-1:0]  offset;
    logic [MAG_WIDTH-1:0]        significand;

    assign offset = group_exp - align_exp[k*GROUP_EXP_WIDTH +: GROUP_EXP_WIDTH];
    assign significand = {align_sig[k*SIG_WIDTH +: SIG_WIDTH], {(MAG_WIDTH-SIG_WIDTH){1'b0}}};
    assign mag[k*MAG_WIDTH +: MAG_WIDTH] = (offset >= GROUP_EXP_WIDTH'(MAG_WIDTH)) ? '0 : significand >> offset[2:0];
  end

endmodule
