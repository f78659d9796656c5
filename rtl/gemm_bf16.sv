// Converts one accumulator sum to BF16 with round to nearest even, over the drain's last three stages.
module gemm_bf16
  import gemm_pkg::*;
(
  input  logic                        d1_clk,       // gated with the drain's D2 stage
  input  logic                        d2_clk,       // gated with the drain's D3 stage
  input  logic [SUM_WIDTH-1:0]        sum,          // D1 register of the drain
  input  logic [ROW_EXP_WIDTH-1:0]    exp_bias,     // X + 83, in step with the D3 registers
  output logic [BF16_WIDTH-1:0]       result
);

  localparam int LEAD_WIDTH = 5;

  // D2: SIGN, MAGNITUDE AND LEADING ONE
  logic [SUM_WIDTH-1:0]     d1_mag;
  logic [LEAD_WIDTH-1:0]    d1_lead;
  logic                     d2_sign_q;
  logic                     d2_zero_q;
  logic [LEAD_WIDTH-1:0]    d2_lead_q;
  logic [SUM_WIDTH-1:0]     d2_mag_q;

  assign d1_mag = sum[SUM_WIDTH-1] ? SUM_WIDTH'(-sum) : sum;

  always_comb begin
    d1_lead = '0;
    for (int i = 0; i < SUM_WIDTH; i++) begin
      if (d1_mag[i]) begin
        d1_lead = LEAD_WIDTH'(i);
      end
    end
  end

  always_ff @(posedge d1_clk) begin
    d2_sign_q <= sum[SUM_WIDTH-1];
    d2_zero_q <= sum == '0;
    d2_lead_q <= d1_lead;
    d2_mag_q <= d1_mag;
  end

  // D3: NORMALIZE
  logic                     d3_sign_q;
  logic                     d3_zero_q;
  logic [LEAD_WIDTH-1:0]    d3_lead_q;
  logic [SUM_WIDTH-2:0]     d3_norm_q;      // bits below the leading one

  always_ff @(posedge d2_clk) begin
    d3_sign_q <= d2_sign_q;
    d3_zero_q <= d2_zero_q;
    d3_lead_q <= d2_lead_q;
    d3_norm_q <= (SUM_WIDTH-1)'(d2_mag_q << (LEAD_WIDTH'(SUM_WIDTH - 1) - d2_lead_q));
  end

  // D4: ROUND
  logic                     d3_round_up;
  logic [7:0]               d3_mantissa;    // carry and seven fraction bits
  logic [7:0]               d3_exp;

  assign d3_round_up = d3_norm_q[15] & ((d3_norm_q[14:0] != '0) | d3_norm_q[16]);
  assign d3_mantissa = {1'b0, d3_norm_q[22:16]} + 8'(d3_round_up);
  assign d3_exp = exp_bias + 8'(d3_lead_q) + 8'(d3_mantissa[7]);
  assign result = d3_zero_q ? '0 : {d3_sign_q, d3_exp, d3_mantissa[6:0]};

endmodule
