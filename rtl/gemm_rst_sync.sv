// Reset synchronizer that asserts at once and releases on the clock.
module gemm_rst_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      stage_q <= '0;
    else
      stage_q <= {stage_q[STAGES-2:0], 1'b1};
  end

  assign rst_n = stage_q[STAGES-1];

endmodule
