// Four-state reset check of the partial valid of gemm_tile.
`timescale 1ns/1ps

module reset_tile_tb;

  localparam int RESET_CYCLES = 6;
  localparam int SETTLE_CYCLES = 2;
  localparam int CHECK_CYCLES = 200;

  // CLOCK AND RESET
  logic clk = 0;
  logic rst_n = 0;
  logic checking = 0;

  always #0.34 clk = ~clk;

  // DEVICE UNDER TEST
  wire         ps_valid;
  wire [83:0]  ps_sum;
  wire [23:0]  ps_exp;
  wire [1:0]   scan_out;

  gemm_tile u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .bc_valid  (1'b0),
    .bc_swap   (1'b0),
    .bc_sign   (16'b0),
    .bc_mag    (128'b0),
    .bc_exp    (5'b0),
    .wf_valid  (1'b0),
    .wf_col    (2'b0),
    .wf_sign   (16'b0),
    .wf_mag    (128'b0),
    .wf_exp    (5'b0),
    .ps_valid  (ps_valid),
    .ps_sum    (ps_sum),
    .ps_exp    (ps_exp),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (2'b0),
    .scan_out  (scan_out)
  );

  // CHECKS
  int unknown = 0;
  int samples = 0;
  string first_unknown = "";
  string source = "rtl";

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(ps_valid) || (ps_valid && $isunknown({ps_sum, ps_exp}))) begin
        unknown++;
        if (first_unknown == "") begin
          first_unknown = $sformatf("ps_valid = %b at %0t ps", ps_valid, $realtime);
        end
      end
    end
  end

  // SEQUENCE
  // The tile reset is synchronous, so the check opens after two edges of reset.
  initial begin
    void'($value$plusargs("source=%s", source));
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1;
    repeat (CHECK_CYCLES) @(posedge clk);
    if (unknown == 0) begin
      $display("PASS reset_gemm_tile %s: ps_valid known in %0d samples from reset on", source, samples);
    end else begin
      $display("FAIL reset_gemm_tile %s: %0d of %0d samples unknown, first %s", source, unknown, samples, first_unknown);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
