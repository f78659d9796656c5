// Four-state reset check of the control outputs of gemm_unit.
`timescale 1ns/1ps

module reset_unit_tb;

  localparam int RESET_PCLK_CYCLES = 4;
  localparam int CHECK_PCLK_CYCLES = 40;
  localparam int SETTLE_PCLK_CYCLES = 2;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic checking = 0;

  always #0.34 clk = ~clk;

  // The APB clock starts off the core grid, so no pclk edge meets a clk edge.
  initial begin
    #1.3;
    forever #5 pclk = ~pclk;
  end

  // DEVICE UNDER TEST
  wire          act_in_ready;
  wire          wgt_in_ready;
  wire          res_out_valid;
  wire [127:0]  res_out_data;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          done;
  wire [9:0]    scan_out;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;

  gemm_unit u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .act_in_valid  (1'b0),
    .act_in_ready  (act_in_ready),
    .act_in_data   (256'b0),
    .wgt_in_valid  (1'b0),
    .wgt_in_ready  (wgt_in_ready),
    .wgt_in_data   (128'b0),
    .res_out_valid (res_out_valid),
    .res_out_ready (1'b1),
    .res_out_data  (res_out_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (32'b0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .done          (done),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'b0),
    .scan_out      (scan_out)
  );

  // CHECKS
  int unknown_core = 0;
  int unknown_apb = 0;
  int core_samples = 0;
  int apb_samples = 0;
  string first_unknown = "";
  string source = "rtl";

  // A wide bus is passed reduced, since its XOR is unknown when any bit is.
  function automatic bit known(string name, logic value);
    if (!$isunknown(value)) return 1;
    if (first_unknown == "") first_unknown = $sformatf("%s at %0t ps", name, $realtime);
    return 0;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      if (!known("act_in_ready", act_in_ready)) unknown_core++;
      if (!known("wgt_in_ready", wgt_in_ready)) unknown_core++;
      if (!known("res_out_valid", res_out_valid)) unknown_core++;
      if (res_out_valid === 1'b1 && !known("res_out_data", ^res_out_data)) unknown_core++;
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      apb_samples++;
      if (!known("apb_pready", apb_pready)) unknown_apb++;
      if (!known("apb_pslverr", apb_pslverr)) unknown_apb++;
      if (!known("done", done)) unknown_apb++;
      if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && !known("apb_prdata", ^apb_prdata)) unknown_apb++;
    end
  end

  // APB READ
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    #1;
    apb_psel = 1;
    apb_paddr = address;
    @(posedge pclk);
    #1;
    apb_penable = 1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // SEQUENCE
  // Both resets are held from time zero, so every register starts unknown. The
  // check opens two pclk cycles into the reset, once the synchronous resets have had
  // edges, and runs on after both releases.
  initial begin
    void'($value$plusargs("source=%s", source));
    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
    checking = 1;
    repeat (RESET_PCLK_CYCLES - SETTLE_PCLK_CYCLES) @(posedge pclk);
    #2.1;
    rst_n = 1;
    presetn = 1;
    repeat (8) @(posedge pclk);
    apb_read(12'h000);
    apb_read(12'h008);
    repeat (CHECK_PCLK_CYCLES) @(posedge pclk);
    if (unknown_core == 0 && unknown_apb == 0) begin
      $display("PASS reset_gemm_unit %s: control outputs known in %0d clk and %0d pclk samples from reset on",
               source, core_samples, apb_samples);
    end else begin
      $display("FAIL reset_gemm_unit %s: %0d clk and %0d pclk output samples unknown, first %s",
               source, unknown_core, unknown_apb, first_unknown);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
