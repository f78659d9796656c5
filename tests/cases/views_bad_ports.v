module gemm_tile (bc_valid,
    clk,
    ps_valid,
    rst_n,
    test_mode,
    bc_mag);
 input bc_valid;
 input clk;
 output ps_valid;
 input rst_n;
 input test_mode;
 input [2:0] bc_mag;
 wire \valid_q.qn ;
 DFFHQNx1_ASAP7_75t_R valid_q (.CLK(clk),
    .D(bc_valid),
    .QN(\valid_q.qn ));
 BUFx2_ASAP7_75t_R \u_out.buf[0]  (.A(\valid_q.qn ),
    .Y(ps_valid));
endmodule
