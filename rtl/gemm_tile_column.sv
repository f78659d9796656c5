// One stationary weight column of the tile with its products and reduction.
module gemm_tile_column
  import gemm_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         fill_enable,
  input  logic                         swap_enable,
  input  logic                         t1_enable,
  input  logic                         t2_enable,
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
  localparam int T1_LEVELS = 6;               // 3:2 levels before the T1 registers

  typedef logic [PRODUCT_ROWS-1:0][WIDTH-1:0] masks_t;
  typedef logic [PRODUCT_ROWS-1:0][7:0]       order_t;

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

  function automatic int lowest_bit(logic [WIDTH-1:0] mask);
    for (int position = 0; position < WIDTH; position++) begin
      if (mask[position]) begin
        return position;
      end
    end
    return WIDTH;
  endfunction

  function automatic int highest_bit(logic [WIDTH-1:0] mask);
    for (int position = WIDTH - 1; position >= 0; position--) begin
      if (mask[position]) begin
        return position;
      end
    end
    return -1;
  endfunction

  // Rows of a level by their lowest and then highest live bit, so that a triple
  // mostly lines up bit for bit. Rows with equal bits keep their order.
  // Each row's key is worked out once and the rows are sorted by insertion,
  // because slang stops a constant evaluation after a fixed number of steps.
  function automatic order_t order_of(masks_t masks, int count);
    logic [PRODUCT_ROWS-1:0][15:0] key;
    order_t order;
    int     place;
    order = '0;
    for (int row = 0; row < count; row++) begin
      key[row] = 16'((WIDTH + 1) * lowest_bit(masks[row]) + highest_bit(masks[row]) + 1);
    end

    for (int row = 0; row < count; row++) begin
      for (place = row; place > 0 && key[order[place - 1]] > key[row]; place--) begin
        order[place] = order[place - 1];
      end
      order[place] = 8'(row);
    end
    return order;
  endfunction

  // Bits of each row of a level that can be 1.
  function automatic masks_t masks_at(int level);
    masks_t masks;
    masks_t next;
    order_t order;
    int     count;
    masks = '0;
    for (int j = 0; j < MAG_WIDTH; j++) begin
      for (int k = 0; k < K; k++) begin
        masks[j*K + k] = WIDTH'({MAG_WIDTH{1'b1}}) << j;
      end
    end
    count = PRODUCT_ROWS;
    for (int step = 0; step < level; step++) begin
      order = order_of(masks, count);
      next = '0;
      for (int triple = 0; triple < count / 3; triple++) begin
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        a = masks[order[3*triple]];
        b = masks[order[3*triple + 1]];
        c = masks[order[3*triple + 2]];
        next[2*triple] = a | b | c;
        next[2*triple + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int rest = 3 * (count / 3); rest < count; rest++) begin
        next[2 * (count / 3) + rest - 3 * (count / 3)] = masks[order[rest]];
      end
      masks = next;
      count = rows_after(step + 1);
    end
    return masks;
  endfunction

  function automatic int live_bits(masks_t masks, int count);
    int total;
    total = 0;
    for (int row = 0; row < count; row++) begin
      for (int position = 0; position < WIDTH; position++) begin
        total += int'(masks[row][position]);
      end
    end
    return total;
  endfunction

  localparam int     PARTS = rows_after(T1_LEVELS);
  localparam int     TREE_ROWS = level_base(T1_LEVELS + 1);
  localparam masks_t LIVE = masks_at(T1_LEVELS);
  localparam int     LIVE_BITS = live_bits(LIVE, PARTS);
  localparam int     T1_BITS = PART_EXP_WIDTH + COUNT_WIDTH + LIVE_BITS;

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
  logic [K-1:0]                       negative;
  logic [K*MAG_WIDTH-1:0]             flipped;
  logic [COUNT_WIDTH-1:0]             negatives;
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
  logic [TREE_ROWS-1:0][WIDTH-1:0] tree;

  assign tree[PRODUCT_ROWS-1:0] = products;

  for (genvar level = 0; level < T1_LEVELS; level++) begin : reduce
    localparam int BASE = level_base(level);
    localparam int NEXT = level_base(level + 1);
    localparam int COUNT = rows_after(level);
    localparam int TRIPLES = COUNT / 3;
    localparam order_t ORDER = order_of(masks_at(level), COUNT);

    for (genvar triple = 0; triple < TRIPLES; triple++) begin : compress
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = tree[BASE + int'(ORDER[3*triple])];
      assign b = tree[BASE + int'(ORDER[3*triple + 1])];
      assign c = tree[BASE + int'(ORDER[3*triple + 2])];
      assign tree[NEXT + 2*triple] = a ^ b ^ c;
      assign tree[NEXT + 2*triple + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : pass
      assign tree[NEXT + 2*TRIPLES + rest] = tree[BASE + int'(ORDER[3*TRIPLES + rest])];
    end
  end

  // T1 REGISTERS
  // Only the bits of the reduced rows that can be 1 are registered.
  logic [PARTS-1:0][WIDTH-1:0] parts;
  logic [LIVE_BITS-1:0]        live;
  logic [T1_BITS-1:0]          t1_data;
  logic [T1_BITS-1:0]          t1_word;

  assign parts = tree[TREE_ROWS-1 -: PARTS];

  always_comb begin
    int index;
    index = 0;
    for (int part = 0; part < PARTS; part++) begin
      for (int position = 0; position < WIDTH; position++) begin
        if (LIVE[part][position]) begin
          live[index] = parts[part][position];
          index++;
        end
      end
    end
  end

  assign t1_data = {PART_EXP_WIDTH'(row_exp) + PART_EXP_WIDTH'(weight_exp), negatives, live};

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
  logic [LIVE_BITS-1:0]        t1_live;
  logic [PARTS-1:0][WIDTH-1:0] t1_parts;

  assign {t1_exp, t1_negatives, t1_live} = t1_word;

  always_comb begin
    int index;
    index = 0;
    t1_parts = '0;
    for (int part = 0; part < PARTS; part++) begin
      for (int position = 0; position < WIDTH; position++) begin
        if (LIVE[part][position]) begin
          t1_parts[part][position] = t1_live[index];
          index++;
        end
      end
    end
  end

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
