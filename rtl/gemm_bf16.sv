// Converts one accumulator sum to BF16 with round to nearest even, over the drain's three stages.
module gemm_bf16
  import gemm_pkg::*;
(
  input  logic                        d0_clk,       // gated with the drain's D1 stage
  input  logic                        d1_clk,       // gated with the drain's D2 stage
  input  logic [SUM_WIDTH-1:0]        sum,
  input  logic [ROW_EXP_WIDTH-1:0]    exp_bias,     // X + 83, in step with the D2 registers
  output logic [BF16_WIDTH-1:0]       result
);

  localparam int LEAD_WIDTH = 5;

  // D1: SIGN AND MAGNITUDE
  logic                     d1_sign_q;
  logic                     d1_zero_q;
  logic [SUM_WIDTH-1:0]     d1_mag_q;

  always_ff @(posedge d0_clk) begin
    d1_sign_q <= sum[SUM_WIDTH-1];
    d1_zero_q <= sum == '0;
    d1_mag_q <= sum[SUM_WIDTH-1] ? SUM_WIDTH'(-sum) : sum;
  end

  // D2: LEADING ONE AND NORMALIZE
  logic [LEAD_WIDTH-1:0]    d1_lead;
  logic                     d2_sign_q;
  logic                     d2_zero_q;
  logic [LEAD_WIDTH-1:0]    d2_lead_q;
  logic [SUM_WIDTH-2:0]     d2_norm_q;      // bits below the leading one

  always_comb begin
    d1_lead = '0;
    for (int i = 0; i < SUM_WIDTH; i++) begin
      if (d1_mag_q[i]) begin
        d1_lead = LEAD_WIDTH'(i);
      end
    end
  end

  always_ff @(posedge d1_clk) begin
    d2_sign_q <= d1_sign_q;
    d2_zero_q <= d1_zero_q;
    d2_lead_q <= d1_lead;
    d2_norm_q <= (SUM_WIDTH-1)'(d1_mag_q << (LEAD_WIDTH'(SUM_WIDTH - 1) - d1_lead));
  end

  // D3: ROUND
  logic                     d2_round_up;
  logic [7:0]               d2_mantissa;    // carry and seven fraction bits
  logic [7:0]               d2_exp;

  assign d2_round_up = d2_norm_q[15] & ((d2_norm_q[14:0] != '0) | d2_norm_q[16]);
  assign d2_mantissa = {1'b0, d2_norm_q[22:16]} + 8'(d2_round_up);
  assign d2_exp = exp_bias + 8'(d2_lead_q) + 8'(d2_mantissa[7]);
  assign result = d2_zero_q ? '0 : {d2_sign_q, d2_exp, d2_mantissa[6:0]};

endmodule
