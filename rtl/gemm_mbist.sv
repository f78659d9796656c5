// March C- self-test engine that drives every SRAM wrapper in parallel.
module gemm_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  output logic        done,
  output logic [19:0] result,

  output logic        bist_on,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_wdata,
  output logic [6:0]  bist_select,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [19:0] bist_fail
);

  // Elements 0 to 5 follow March C-, once for each of the eight data backgrounds.
  // The tail waits for the last compare in the wrappers.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] TAIL = 3'd6;
  localparam logic [2:0] LAST_BACKGROUND = 3'd7;

  // Engine output, wrapper register, macro read and compare, so the last fail bit
  // settles four edges after the last operation leaves the state.
  localparam logic [1:0] TAIL_LAST = 2'd3;

  // CLOCK GATE
  logic run_q;
  logic done_q;
  logic gate_en;
  logic gated_clk;

  assign gate_en = !rst_n || start || run_q || done_q;

  gemm_icg u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // OPERATION
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic       write_half_q;
  logic [2:0] background_q;    // 0 solid, else alternating runs of 2**(background_q - 1) bits
  logic       gap_q;
  logic       single;
  logic       testing;
  logic       marching;
  logic       reading;
  logic       ones;
  logic       descending;
  logic       write_value;

  // Elements 0 and 5 make one access an address, elements 1 to 4 a read and a write.
  assign single = element_q == 3'd0 || element_q == LAST_ELEMENT;
  assign testing = run_q && element_q != TAIL;
  assign marching = testing && !gap_q;
  assign reading = element_q != 3'd0 && !write_half_q;
  assign ones = element_q == 3'd2 || element_q == 3'd4;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign write_value = element_q != 3'd0 && !ones;

  // SEQUENCE
  logic collect;

  assign collect = run_q && element_q == TAIL && address_q[1:0] == TAIL_LAST;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      element_q <= 3'd0;
      address_q <= 8'd0;
      write_half_q <= 1'b0;
      background_q <= 3'd0;
      gap_q <= 1'b0;
    end else if (start) begin
      run_q <= 1'b1;
      element_q <= 3'd0;
      address_q <= 8'd0;
      write_half_q <= 1'b0;
      background_q <= 3'd0;
      gap_q <= 1'b0;
    end else if (run_q) begin
      if (element_q == TAIL) begin
        address_q <= address_q + 8'd1;
        if (collect)
          run_q <= 1'b0;
      end else if (gap_q) begin
        // The wrappers compare a read against the background of the access behind
        // it, so one cycle without access, still on the old background, parts two
        // passes.
        gap_q <= 1'b0;
        element_q <= 3'd0;
        background_q <= background_q + 3'd1;
      end else begin
        if (!single)
          write_half_q <= !write_half_q;
        if (single || write_half_q) begin
          address_q <= address_q + 8'd1;
          if (address_q == 8'hFF) begin
            if (element_q == LAST_ELEMENT && background_q != LAST_BACKGROUND)
              gap_q <= 1'b1;
            else
              element_q <= element_q + 3'd1;
          end
        end
      end
    end
  end

  // BACKGROUND SELECT
  // One-hot run length for the wrappers, all zeros for the solid background.
  logic [6:0] select;

  assign select = background_q == 3'd0 ? 7'd0 : 7'd1 << (background_q - 3'd1);

  // OUTPUT REGISTERS
  logic       m1_on_q;
  logic       m1_ce_q;
  logic       m1_we_q;
  logic       m1_check_q;
  logic       m1_clear_q;
  logic [7:0] m1_addr_q;
  logic       m1_wdata_q;
  logic [6:0] m1_select_q;
  logic       m1_expect_q;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      m1_on_q <= 1'b0;
      m1_ce_q <= 1'b0;
      m1_we_q <= 1'b0;
      m1_check_q <= 1'b0;
      m1_clear_q <= 1'b0;
    end else begin
      m1_on_q <= testing;
      m1_ce_q <= marching;
      m1_we_q <= marching && !reading;
      m1_check_q <= marching && reading;
      m1_clear_q <= start;
    end
  end

  always_ff @(posedge gated_clk) begin
    m1_addr_q <= descending ? ~address_q : address_q;
    m1_wdata_q <= write_value;
    m1_select_q <= select;
    m1_expect_q <= ones;
  end

  assign bist_on = m1_on_q;
  assign bist_ce = m1_ce_q;
  assign bist_we = m1_we_q;
  assign bist_addr = m1_addr_q;
  assign bist_wdata = m1_wdata_q;
  assign bist_select = m1_select_q;
  assign bist_check = m1_check_q;
  assign bist_expect = m1_expect_q;
  assign bist_clear = m1_clear_q;

  // RESULT
  logic [19:0] result_q;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      result_q <= 20'd0;
    end else begin
      done_q <= collect;
      if (collect)
        result_q <= bist_fail;
    end
  end

  assign done = done_q;
  assign result = result_q;

endmodule
