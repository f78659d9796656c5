// Converts one accumulator sum to BF16 with round to nearest even, over the drain's last three stages.
module gemm_bf16
  import gemm_pkg::*;
(
  input  logic                        d2_clk,       // gated with the drain's D3 stage
  input  logic                        d3_clk,       // gated with the drain's D4 stage
  input  logic [SUM_WIDTH-1:0]        sum,          // D2 register of the drain
  input  logic [ROW_EXP_WIDTH-1:0]    exp_bias,     // X + 83, in step with the D4 registers
  output logic [BF16_WIDTH-1:0]       result
);

  localparam int LEAD_WIDTH = 5;

  // D3: SIGN, MAGNITUDE AND LEADING ONE
  logic [SUM_WIDTH-1:0]     d2_mag;
  logic [LEAD_WIDTH-1:0]    d2_lead;
  logic                     d3_sign_q;
  logic                     d3_zero_q;
  logic [LEAD_WIDTH-1:0]    d3_lead_q;
  logic [SUM_WIDTH-1:0]     d3_mag_q;

  assign d2_mag = sum[SUM_WIDTH-1] ? SUM_WIDTH'(-sum) : sum;

  always_comb begin
    d2_lead = '0;
    for (int i = 0; i < SUM_WIDTH; i++) begin
      if (d2_mag[i]) begin
        d2_lead = LEAD_WIDTH'(i);
      end
    end
  end

  always_ff @(posedge d2_clk) begin
    d3_sign_q <= sum[SUM_WIDTH-1];
    d3_zero_q <= sum == '0;
    d3_lead_q <= d2_lead;
    d3_mag_q <= d2_mag;
  end

  // D4: NORMALIZE
  logic                     d4_sign_q;
  logic                     d4_zero_q;
  logic [LEAD_WIDTH-1:0]    d4_lead_q;
  logic [SUM_WIDTH-2:0]     d4_norm_q;      // bits below the leading one

  always_ff @(posedge d3_clk) begin
    d4_sign_q <= d3_sign_q;
    d4_zero_q <= d3_zero_q;
    d4_lead_q <= d3_lead_q;
    d4_norm_q <= (SUM_WIDTH-1)'(d3_mag_q << (LEAD_WIDTH'(SUM_WIDTH - 1) - d3_lead_q));
  end

  // D5: ROUND
  logic                     d4_round_up;
  logic [7:0]               d4_mantissa;    // carry and seven fraction bits
  logic [7:0]               d4_exp;

  assign d4_round_up = d4_norm_q[15] & ((d4_norm_q[14:0] != '0) | d4_norm_q[16]);
  assign d4_mantissa = {1'b0, d4_norm_q[22:16]} + 8'(d4_round_up);
  assign d4_exp = exp_bias + 8'(d4_lead_q) + 8'(d4_mantissa[7]);
  assign result = d4_zero_q ? '0 : {d4_sign_q, d4_exp, d4_mantissa[6:0]};

endmodule
