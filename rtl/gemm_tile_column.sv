// One stationary weight column of the tile with its products and reduction.
module gemm_tile_column
  import gemm_pkg::*;
(
  input  logic           clk,
  input  logic           scan_en,
  input  logic           fill_enable,
  input  logic           swap_enable,
  input  logic           t1_enable,
  input  logic           t2_enable,
  input  logic [K-1:0]                 fill_sign,
  input  logic [K*MAG_WIDTH-1:0]       fill_mag,
  input  logic [GROUP_EXP_WIDTH-1:0]   fill_exp,
  input  logic [K-1:0]                 row_sign,
  input  logic [K*MAG_WIDTH-1:0]       row_mag,
  input  logic [GROUP_EXP_WIDTH-1:0]   row_exp,
  output logic [PART_WIDTH-1:0]        sum,
  output logic [PART_EXP_WIDTH-1:0]    exp
);

  localparam int GROUP = 32;                  // flops behind one clock gate
  localparam int WEIGHT_BITS = K * (MAG_WIDTH + 1) + GROUP_EXP_WIDTH;
  localparam int WIDTH = PART_WIDTH - 1;      // unsigned tree width, enough for K up to 16
  localparam int PRODUCT_ROWS = K * MAG_WIDTH;
  localparam int COUNT_WIDTH = 5;             // negative products, up to 16
  localparam int T1_LEVELS = 7;               // 3:2 levels before the T1 registers

  function automatic int rows_after(int levels);
    int count;
    count = PRODUCT_ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_base(int level);
    int base;
    base = 0;
    for (int previous = 0; previous < level; previous++) begin
      base += rows_after(previous);
    end
    return base;
  endfunction

  localparam int PARTS = rows_after(T1_LEVELS);
  localparam int TREE_ROWS = level_base(T1_LEVELS + 1);
  localparam int T1_BITS = PART_EXP_WIDTH + COUNT_WIDTH + PARTS * WIDTH;

  // SHADOW AND ACTIVE WEIGHTS
  logic [WEIGHT_BITS-1:0] fill_word;
  logic [WEIGHT_BITS-1:0] active;

  assign fill_word = {fill_exp, fill_sign, fill_mag};

  for (genvar group = 0; group * GROUP < WEIGHT_BITS; group++) begin : weight_group
    localparam int LOW = group * GROUP;
    localparam int HIGH = (LOW + GROUP < WEIGHT_BITS ? LOW + GROUP : WEIGHT_BITS) - 1;

    logic                shadow_clk;
    logic                active_clk;
    logic [HIGH:LOW]     t0_shadow_q;
    logic [HIGH:LOW]     t0_active_q;

    gemm_icg u_shadow_gate (
      .clk     (clk),
      .en      (fill_enable),
      .test_en (scan_en),
      .gclk    (shadow_clk)
    );

    gemm_icg u_active_gate (
      .clk     (clk),
      .en      (swap_enable),
      .test_en (scan_en),
      .gclk    (active_clk)
    );

    always_ff @(posedge shadow_clk) begin
      t0_shadow_q <= fill_word[HIGH:LOW];
    end

    always_ff @(posedge active_clk) begin
      t0_active_q <= t0_shadow_q;
    end

    assign active[HIGH:LOW] = t0_active_q;
  end

  logic [K-1:0]               weight_sign;
  logic [K*MAG_WIDTH-1:0]     weight_mag;
  logic [GROUP_EXP_WIDTH-1:0] weight_exp;

  assign {weight_exp, weight_sign, weight_mag} = active;

  // PARTIAL PRODUCTS
  // A negative product enters the tree with every partial-product bit inverted,
  // which adds 255 x 255 to its value. T2 takes 65025 back for each negative
  // product, so a zero magnitude with either sign contributes exactly 0.
  logic [K-1:0]               negative;
  logic [K*MAG_WIDTH-1:0]     flipped;
  logic [COUNT_WIDTH-1:0]     negatives;
  logic [PRODUCT_ROWS-1:0][WIDTH-1:0] products;

  always_comb begin
    negatives = '0;
    for (int k = 0; k < K; k++) begin
      negative[k] = row_sign[k] ^ weight_sign[k];
      flipped[MAG_WIDTH*k +: MAG_WIDTH] = row_mag[MAG_WIDTH*k +: MAG_WIDTH] ^ {MAG_WIDTH{negative[k]}};
      negatives += COUNT_WIDTH'(negative[k]);
    end
  end

  always_comb begin
    for (int j = 0; j < MAG_WIDTH; j++) begin
      for (int k = 0; k < K; k++) begin
        products[j*K + k] = WIDTH'(weight_mag[MAG_WIDTH*k + j] ? flipped[MAG_WIDTH*k +: MAG_WIDTH] : {MAG_WIDTH{negative[k]}}) << j;
      end
    end
  end

  // CARRY-SAVE TREE, FIRST LEVELS
  // Rows are ordered by offset, so most triples of the first level line up bit for bit.
  logic [TREE_ROWS-1:0][WIDTH-1:0] tree;

  assign tree[PRODUCT_ROWS-1:0] = products;

  for (genvar level = 0; level < T1_LEVELS; level++) begin : reduce
    localparam int BASE = level_base(level);
    localparam int NEXT = level_base(level + 1);
    localparam int COUNT = rows_after(level);
    localparam int TRIPLES = COUNT / 3;

    for (genvar triple = 0; triple < TRIPLES; triple++) begin : compress
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = tree[BASE + 3*triple];
      assign b = tree[BASE + 3*triple + 1];
      assign c = tree[BASE + 3*triple + 2];
      assign tree[NEXT + triple] = a ^ b ^ c;
      assign tree[NEXT + TRIPLES + triple] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : pass
      assign tree[NEXT + 2*TRIPLES + rest] = tree[BASE + 3*TRIPLES + rest];
    end
  end

  // T1 REGISTERS
  logic [T1_BITS-1:0] t1_data;
  logic [T1_BITS-1:0] t1_word;

  assign t1_data = {PART_EXP_WIDTH'(row_exp) + PART_EXP_WIDTH'(weight_exp), negatives, tree[TREE_ROWS-1 -: PARTS]};

  for (genvar group = 0; group * GROUP < T1_BITS; group++) begin : t1_group
    localparam int LOW = group * GROUP;
    localparam int HIGH = (LOW + GROUP < T1_BITS ? LOW + GROUP : T1_BITS) - 1;

    logic            t1_clk;
    logic [HIGH:LOW] t1_data_q;

    gemm_icg u_gate (
      .clk     (clk),
      .en      (t1_enable),
      .test_en (scan_en),
      .gclk    (t1_clk)
    );

    always_ff @(posedge t1_clk) begin
      t1_data_q <= t1_data[HIGH:LOW];
    end

    assign t1_word[HIGH:LOW] = t1_data_q;
  end

  logic [PART_EXP_WIDTH-1:0]   t1_exp;
  logic [COUNT_WIDTH-1:0]      t1_negatives;
  logic [PARTS-1:0][WIDTH-1:0] t1_parts;

  assign {t1_exp, t1_negatives, t1_parts} = t1_word;

  // FINAL SUM
  logic [PART_WIDTH-1:0] total;

  always_comb begin
    total = PART_WIDTH'(0) - PART_WIDTH'(t1_negatives) * PART_WIDTH'(255 * 255);
    for (int part = 0; part < PARTS; part++) begin
      total += PART_WIDTH'(t1_parts[part]);
    end
  end

  // T2 REGISTERS
  logic                      t2_clk;
  logic [PART_WIDTH-1:0]     t2_sum_q;
  logic [PART_EXP_WIDTH-1:0] t2_exp_q;

  gemm_icg u_t2_gate (
    .clk     (clk),
    .en      (t2_enable),
    .test_en (scan_en),
    .gclk    (t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    t2_sum_q <= total;
    t2_exp_q <= t1_exp;
  end

  assign sum = t2_sum_q;
  assign exp = t2_exp_q;

endmodule
