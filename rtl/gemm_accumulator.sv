// Aligns each row's partials to its stored exponent and adds them into the row's sums.
module gemm_accumulator
  import gemm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // ROW FROM THE FEEDER
  input  logic                             f1_valid,
  input  logic [ROW_INDEX_WIDTH-1:0]       f1_row,
  input  logic                             f1_first,
  input  logic                             f2_valid,
  input  logic [ROW_INDEX_WIDTH-1:0]       f2_row,
  input  logic                             f2_first,
  input  logic [GROUP_EXP_WIDTH-1:0]       f2_row_exp,
  input  logic [GROUP_EXP_WIDTH-1:0]       f2_weight_max,

  // TILE PARTIALS
  input  logic [TILES-1:0]                 ps_valid,
  input  logic [LANES*PART_WIDTH-1:0]      ps_sum,
  input  logic [LANES*PART_EXP_WIDTH-1:0]  ps_exp,

  // DRAIN READS
  input  logic [2*ACC_MACROS-1:0]          drain_acc_ce,
  input  logic [1:0]                       drain_exp_ce,
  input  logic [SRAM_ADDR_WIDTH-1:0]       drain_addr,

  // ACCUMULATOR STORE, EVEN BANK THEN ODD BANK
  output logic [2*ACC_MACROS-1:0]          acc_ce,
  output logic [2*ACC_MACROS-1:0]          acc_we,
  output logic [2*SRAM_ADDR_WIDTH-1:0]     acc_addr,
  output logic [ACC_WORD_WIDTH-1:0]        acc_wdata,
  input  logic [2*ACC_WORD_WIDTH-1:0]      acc_rdata,

  // ROW EXPONENT STORE
  output logic [1:0]                       exp_ce,
  output logic [1:0]                       exp_we,
  output logic [2*SRAM_ADDR_WIDTH-1:0]     exp_addr,
  output logic [EXP_SRAM_WIDTH-1:0]        exp_wdata,
  input  logic [2*ROW_EXP_WIDTH-1:0]       exp_rdata
);

  localparam int SHIFT_WIDTH = 5;
  localparam int GROUPS = TILES;
  localparam int GROUP_LANES = TILE_COLUMNS;

  // CONTROL PIPELINE
  logic                        t1_valid_q;
  logic [ROW_INDEX_WIDTH-1:0]  t1_row_q;
  logic                        t1_first_q;
  logic [ROW_EXP_WIDTH-1:0]    t1_row_exp_q;     // X as read
  logic [PART_EXP_WIDTH-1:0]   t1_block_exp_q;   // E = Ga + Wmax
  logic                        t2_valid_q;
  logic [ROW_INDEX_WIDTH-1:0]  t2_row_q;
  logic [ROW_EXP_WIDTH-1:0]    t2_new_exp_q;     // X'
  logic                        a1_valid_q;
  logic [ROW_INDEX_WIDTH-1:0]  a1_row_q;
  logic [ROW_EXP_WIDTH-1:0]    a1_new_exp_q;
  logic [SRAM_ADDR_WIDTH-1:0]  a2_addr_q;        // row >> 1
  logic [ROW_EXP_WIDTH-1:0]    a2_new_exp_q;
  logic [ROW_EXP_WIDTH-1:0]    a2_inc_exp_q;     // X' + 1 for a rescaled row

  logic [GROUPS-1:0]           t1_group_first_q; // copies a tile, for fan-out
  logic [GROUPS-1:0]           t2_group_valid_q; // lane clock enables, one a tile
  logic [GROUPS-1:0]           a1_group_valid_q;
  logic [1:0]                  t1_read_q;        // sums read, by bank
  logic [1:0]                  a2_write_q;       // sums and exponent written, by bank

  logic [ROW_EXP_WIDTH-1:0]    t1_stored_exp;
  logic [ROW_EXP_WIDTH-1:0]    t1_new_exp;
  logic [ROW_EXP_WIDTH-1:0]    t1_exp_step;
  logic [SHIFT_WIDTH-1:0]      t1_sum_shift;

  logic [LANES-1:0]            a2_overflow;
  logic                        a3_row_overflow;

  // EXPONENT READ, EDGE 2
  assign t1_stored_exp = f2_row[0] ? exp_rdata[ROW_EXP_WIDTH +: ROW_EXP_WIDTH] : exp_rdata[0 +: ROW_EXP_WIDTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid_q <= 1'b0;
      t1_read_q <= '0;
    end else begin
      t1_valid_q <= f2_valid;
      t1_read_q[0] <= f2_valid & ~f2_first & ~f2_row[0];
      t1_read_q[1] <= f2_valid & ~f2_first & f2_row[0];
    end
  end

  always_ff @(posedge clk) begin
    t1_row_q <= f2_row;
    t1_first_q <= f2_first;
    t1_group_first_q <= {GROUPS{f2_first}};
    t1_row_exp_q <= t1_stored_exp;
    t1_block_exp_q <= PART_EXP_WIDTH'(f2_row_exp) + PART_EXP_WIDTH'(f2_weight_max);
  end

  // NEW EXPONENT AND SUM SHIFT, EDGE 4
  always_comb begin
    t1_new_exp = ROW_EXP_WIDTH'(t1_block_exp_q);
    if (!t1_first_q && t1_row_exp_q > t1_new_exp) begin
      t1_new_exp = t1_row_exp_q;
    end
    t1_exp_step = t1_new_exp - t1_row_exp_q;
    t1_sum_shift = t1_exp_step[SHIFT_WIDTH-1:0];
    if (t1_exp_step[ROW_EXP_WIDTH-1:SHIFT_WIDTH] != '0) begin
      t1_sum_shift = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid_q <= 1'b0;
      t2_group_valid_q <= '0;
      a1_valid_q <= 1'b0;
      a1_group_valid_q <= '0;
      a2_write_q <= '0;
    end else begin
      t2_valid_q <= t1_valid_q;
      t2_group_valid_q <= {GROUPS{t1_valid_q}};
      a1_valid_q <= t2_valid_q;
      a1_group_valid_q <= t2_group_valid_q;
      a2_write_q[0] <= a1_valid_q & ~a1_row_q[0];
      a2_write_q[1] <= a1_valid_q & a1_row_q[0];
    end
  end

  always_ff @(posedge clk) begin
    t2_row_q <= t1_row_q;
    t2_new_exp_q <= t1_new_exp;
    a1_row_q <= t2_row_q;
    a1_new_exp_q <= t2_new_exp_q;
    a2_addr_q <= a1_row_q[ROW_INDEX_WIDTH-1:1];
    a2_new_exp_q <= a1_new_exp_q;
    a2_inc_exp_q <= a1_new_exp_q + 1'b1;
  end

  // LANES
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                       t1_gclk;
    logic                       t2_gclk;
    logic                       a1_gclk;
    logic [ROW_EXP_WIDTH-1:0]   t2_new_exp_copy_q;  // X' for the four partial shifts

    gemm_icg u_icg_t2 (
      .clk     (clk),
      .en      (t1_valid_q | ~rst_n),
      .test_en (scan_en),
      .gclk    (t1_gclk)
    );

    gemm_icg u_icg_a1 (
      .clk     (clk),
      .en      (t2_group_valid_q[g] | ~rst_n),
      .test_en (scan_en),
      .gclk    (t2_gclk)
    );

    gemm_icg u_icg_a2 (
      .clk     (clk),
      .en      (a1_group_valid_q[g] | ~rst_n),
      .test_en (scan_en),
      .gclk    (a1_gclk)
    );

    always_ff @(posedge t1_gclk) begin
      t2_new_exp_copy_q <= t1_new_exp;
    end

    for (genvar l = 0; l < GROUP_LANES; l++) begin : g_lane
      localparam int C = g * GROUP_LANES + l;

      logic [SHIFT_WIDTH-1:0]     t2_sum_shift_q;     // one copy a lane for fan-out
      logic                       t2_keep_q;          // low on the job's first block
      logic [SUM_WIDTH-1:0]       a1_old_sum;
      logic [SUM_WIDTH-1:0]       a1_old_shifted;
      logic [ROW_EXP_WIDTH-1:0]   a1_part_step;
      logic [SHIFT_WIDTH-1:0]     a1_part_shift;
      logic [PART_WIDTH-1:0]      a1_part_shifted;
      logic [SUM_WIDTH-1:0]       a1_old_q;
      logic [PART_WIDTH-1:0]      a1_part_q;
      logic [SUM_WIDTH:0]         a2_lane_sum;
      logic [SUM_WIDTH:0]         a2_sum_q;
      logic                       a2_lane_overflow_q;

      always_ff @(posedge t1_gclk) begin
        t2_sum_shift_q <= t1_sum_shift;
        t2_keep_q <= ~t1_group_first_q[g];
      end

      // A1: old sum shifted by X' - X, partial shifted by X' - e
      assign a1_old_sum = t2_row_q[0] ? acc_rdata[ACC_WORD_WIDTH + C*SUM_WIDTH +: SUM_WIDTH] : acc_rdata[C*SUM_WIDTH +: SUM_WIDTH];
      assign a1_old_shifted = t2_keep_q ? SUM_WIDTH'($signed(a1_old_sum) >>> t2_sum_shift_q) : '0;

      assign a1_part_step = t2_new_exp_copy_q - ROW_EXP_WIDTH'(ps_exp[C*PART_EXP_WIDTH +: PART_EXP_WIDTH]);
      assign a1_part_shift = (a1_part_step[ROW_EXP_WIDTH-1:SHIFT_WIDTH] != '0) ? '1 : a1_part_step[SHIFT_WIDTH-1:0];
      assign a1_part_shifted = PART_WIDTH'($signed(ps_sum[C*PART_WIDTH +: PART_WIDTH]) >>> a1_part_shift);

      always_ff @(posedge t2_gclk) begin
        a1_old_q <= a1_old_shifted;
        a1_part_q <= a1_part_shifted;
      end

      // A2: lane add and lane overflow
      assign a2_lane_sum = (SUM_WIDTH+1)'($signed(a1_old_q)) + (SUM_WIDTH+1)'($signed(a1_part_q));

      always_ff @(posedge a1_gclk) begin
        a2_sum_q <= a2_lane_sum;
        a2_lane_overflow_q <= a2_lane_sum[SUM_WIDTH] ^ a2_lane_sum[SUM_WIDTH-1];
      end

      assign a2_overflow[C] = a2_lane_overflow_q;

      // A3: row rescale at the write inputs
      assign acc_wdata[C*SUM_WIDTH +: SUM_WIDTH] = a3_row_overflow ? a2_sum_q[SUM_WIDTH:1] : a2_sum_q[SUM_WIDTH-1:0];
    end
  end

  assign a3_row_overflow = |a2_overflow;

  // ACCUMULATOR STORE PORTS
  // Rows follow edge parity, so a bank is never read and written at one edge.
  for (genvar b = 0; b < 2; b++) begin : g_acc_bank
    logic write;
    logic read;

    assign write = a2_write_q[b];
    assign read = t1_read_q[b];
    assign acc_ce[b*ACC_MACROS +: ACC_MACROS] = {ACC_MACROS{write | read}} | drain_acc_ce[b*ACC_MACROS +: ACC_MACROS];
    assign acc_we[b*ACC_MACROS +: ACC_MACROS] = {ACC_MACROS{write}};

    always_comb begin
      acc_addr[b*SRAM_ADDR_WIDTH +: SRAM_ADDR_WIDTH] = drain_addr;
      if (write) begin
        acc_addr[b*SRAM_ADDR_WIDTH +: SRAM_ADDR_WIDTH] = a2_addr_q;
      end else if (read) begin
        acc_addr[b*SRAM_ADDR_WIDTH +: SRAM_ADDR_WIDTH] = t1_row_q[ROW_INDEX_WIDTH-1:1];
      end
    end
  end

  // EXPONENT STORE PORTS
  for (genvar b = 0; b < 2; b++) begin : g_exp_bank
    logic write;
    logic read;

    assign write = a2_write_q[b];
    assign read = f1_valid & ~f1_first & (f1_row[0] == 1'(b));
    assign exp_ce[b] = write | read | drain_exp_ce[b];
    assign exp_we[b] = write;

    always_comb begin
      exp_addr[b*SRAM_ADDR_WIDTH +: SRAM_ADDR_WIDTH] = drain_addr;
      if (write) begin
        exp_addr[b*SRAM_ADDR_WIDTH +: SRAM_ADDR_WIDTH] = a2_addr_q;
      end else if (read) begin
        exp_addr[b*SRAM_ADDR_WIDTH +: SRAM_ADDR_WIDTH] = f1_row[ROW_INDEX_WIDTH-1:1];
      end
    end
  end

  assign exp_wdata = EXP_SRAM_WIDTH'(a3_row_overflow ? a2_inc_exp_q : a2_new_exp_q);

  // CHECKS
  // A row must not come back before its update is written.
  for (genvar distance = 1; distance < 8; distance++) begin : g_return_check
    assert property (@(posedge clk) disable iff (!rst_n)
      f1_valid |-> !($past(f1_valid, distance) && $past(f1_row, distance) == f1_row));
  end

  assert property (@(posedge clk) disable iff (!rst_n) t1_valid_q |-> !a2_write_q[t1_row_q[0]]);
  assert property (@(posedge clk) disable iff (!rst_n) f1_valid |-> !a2_write_q[f1_row[0]]);
  assert property (@(posedge clk) disable iff (!rst_n) (drain_acc_ce != '0 || drain_exp_ce != '0) |-> !(f1_valid || t1_valid_q || a2_write_q != '0));
  assert property (@(posedge clk) disable iff (!rst_n) ps_valid == {TILES{t2_valid_q}});

endmodule
