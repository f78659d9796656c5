`timescale 1ns/1ps

module gemm_tb;

  import gemm_test_pkg::*;

  gemm_inputs  inputs ();
  gemm_outputs outputs ();

  // CLOCKS

  real period_ns = 0.68;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    inputs.clk = 0;
    forever #(period_ns / 2) inputs.clk = ~inputs.clk;
  end

  // The APB clock starts off the core grid, so no pclk edge meets a clk edge.
  // pclk_rose_at is set before the edge reaches the unit, for the APB output monitor.
  realtime pclk_rose_at = -1.0;

  initial begin
    inputs.pclk = 0;
    #1.3;
    forever begin
      #5;
      if (!inputs.pclk)
        pclk_rose_at = $realtime;
      inputs.pclk = ~inputs.pclk;
    end
  end

  // INPUT COPIES
  // The bench classes write the inputs through a virtual interface. The kit's
  // clock gate latch does not see such writes in Verilator, so every input
  // reaches the unit through a module variable that this block copies.

  logic         rst_n;
  logic         presetn;
  logic         act_in_valid;
  logic [255:0] act_in_data;
  logic         wgt_in_valid;
  logic [127:0] wgt_in_data;
  logic         res_out_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic         scan_en;
  logic         test_mode;
  logic [9:0]   scan_in;
  longint       input_changes = 0;
  realtime      apb_input_at = -1.0;    // last change of an APB input or presetn

  always @(inputs.rst_n or inputs.presetn or inputs.act_in_valid or inputs.act_in_data
           or inputs.wgt_in_valid or inputs.wgt_in_data or inputs.res_out_ready
           or inputs.apb_psel or inputs.apb_penable or inputs.apb_pwrite or inputs.apb_paddr
           or inputs.apb_pwdata or inputs.scan_en or inputs.test_mode or inputs.scan_in) begin
    // Taken before the copies, so before the change reaches the unit.
    if (presetn !== inputs.presetn || apb_psel !== inputs.apb_psel || apb_penable !== inputs.apb_penable
        || apb_pwrite !== inputs.apb_pwrite || apb_paddr !== inputs.apb_paddr
        || apb_pwdata !== inputs.apb_pwdata)
      apb_input_at = $realtime;
    rst_n = inputs.rst_n;
    presetn = inputs.presetn;
    act_in_valid = inputs.act_in_valid;
    act_in_data = inputs.act_in_data;
    wgt_in_valid = inputs.wgt_in_valid;
    wgt_in_data = inputs.wgt_in_data;
    res_out_ready = inputs.res_out_ready;
    apb_psel = inputs.apb_psel;
    apb_penable = inputs.apb_penable;
    apb_pwrite = inputs.apb_pwrite;
    apb_paddr = inputs.apb_paddr;
    apb_pwdata = inputs.apb_pwdata;
    scan_en = inputs.scan_en;
    test_mode = inputs.test_mode;
    scan_in = inputs.scan_in;
    input_changes++;
  end

  // DEVICE UNDER TEST

  gemm_unit dut (
    .clk           (inputs.clk),
    .rst_n         (rst_n),
    .pclk          (inputs.pclk),
    .presetn       (presetn),
    .act_in_valid  (act_in_valid),
    .act_in_ready  (outputs.act_in_ready),
    .act_in_data   (act_in_data),
    .wgt_in_valid  (wgt_in_valid),
    .wgt_in_ready  (outputs.wgt_in_ready),
    .wgt_in_data   (wgt_in_data),
    .res_out_valid (outputs.res_out_valid),
    .res_out_ready (res_out_ready),
    .res_out_data  (outputs.res_out_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (outputs.apb_prdata),
    .apb_pready    (outputs.apb_pready),
    .apb_pslverr   (outputs.apb_pslverr),
    .done          (outputs.done),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (outputs.scan_out)
  );

  // BENCH

  Tests  bench;
  string test_name = "workload";
  int    seed = 1;
  real   watchdog_us;

  always @(posedge inputs.clk)
    if (bench != null)
      bench.core_edge();

  always @(negedge inputs.clk)
    if (bench != null)
      bench.core_drive();

  always @(negedge rst_n)
    if (bench != null)
      bench.core_abort();

  always @(posedge inputs.pclk)
    if (bench != null)
      bench.apb_edge();

  always @(negedge inputs.pclk)
    if (bench != null)
      bench.apb_release();

  // APB OUTPUT MONITOR
  // apb_pready, apb_pslverr and apb_prdata are pclk outputs. apb_pready and
  // apb_pslverr may change only in the time step of a rising pclk edge or of a
  // change of an APB input or presetn, and apb_prdata the same while an access
  // phase is driven (apb_psel and apb_penable high). Both times are set before
  // the change reaches the unit, and Verilator settles the unit's combinational
  // outputs in the time step of their cause, so a change at any other time (a
  // core reset, the core clock) fails the run.
  logic        seen_pready;
  logic        seen_pslverr;
  logic [31:0] seen_prdata;

  always @(outputs.apb_pready or outputs.apb_pslverr or outputs.apb_prdata) begin
    if (bench != null && $realtime != pclk_rose_at && $realtime != apb_input_at) begin
      if (outputs.apb_pready !== seen_pready || outputs.apb_pslverr !== seen_pslverr
          || (apb_psel === 1'b1 && apb_penable === 1'b1 && outputs.apb_prdata !== seen_prdata)) begin
        bench.fail($sformatf("APB monitor: outputs moved between pclk edges, apb_pready %b -> %b, apb_pslverr %b -> %b, apb_prdata %h -> %h (psel %b, penable %b, rst_n %b, last pclk rise %0.3f ns, last APB input change %0.3f ns)",
                             seen_pready, outputs.apb_pready, seen_pslverr, outputs.apb_pslverr,
                             seen_prdata, outputs.apb_prdata, apb_psel, apb_penable, rst_n,
                             pclk_rose_at, apb_input_at));
      end
    end
    seen_pready = outputs.apb_pready;
    seen_pslverr = outputs.apb_pslverr;
    seen_prdata = outputs.apb_prdata;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      case (test_name)
        "workload":          watchdog_us = 30.0;
        "special":           watchdog_us = 30.0;
        "starts":            watchdog_us = 40.0;
        "apb_reset":         watchdog_us = 60.0;
        "apb_reset_end":     watchdog_us = 20.0;
        "core_reset_apb":    watchdog_us = 40.0;
        "apb_reset_restart": watchdog_us = 40.0;
        "apb_reset_start":   watchdog_us = 10.0;
        "crossings":         watchdog_us = 90.0;
        "selftest":          watchdog_us = 80.0;
        "selftest_faults":   watchdog_us = 130.0;
        default:             watchdog_us = 16.0;
      endcase
    void'($urandom(seed));

    // The clock block reads the same plusarg at time 0.
    #0.01;
    bench = new(inputs, outputs, period_ns);
    fork
      bench.run(test_name);
      begin
        #(watchdog_us * 1000.0);
        $display("watchdog: %s did not finish in %0.1f us (%0d input changes)", test_name,
                 watchdog_us, input_changes);
        bench.report_state();
        $display("BENCH FAIL");
      end
    join_any
    $finish;
  end

endmodule
