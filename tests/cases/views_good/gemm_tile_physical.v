module gemm_tile (bc_valid,
    clk,
    ps_valid,
    rst_n,
    test_mode,
    bc_mag,
    VDD,
    VSS);
 input bc_valid;
 input clk;
 output ps_valid;
 input rst_n;
 input test_mode;
 input [1:0] bc_mag;
 inout VDD;
 inout VSS;
 DFFHQNx1_ASAP7_75t_R valid_q (.CLK(clk),
    .D(bc_valid),
    .QN(ps_valid));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLER_ASAP7_75t_R FILLER_0 ();
endmodule
