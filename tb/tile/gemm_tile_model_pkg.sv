`timescale 1ns/1ps

package gemm_tile_model_pkg;

  localparam int COLUMNS = 4;
  localparam int DEPTH = gemm_pkg::K;
  localparam int SUM_BITS = 21;
  localparam int EXP_BITS = 6;

  // A broadcast row and a weight column share one layout.
  typedef struct packed {
    logic [DEPTH-1:0]   sign;
    logic [8*DEPTH-1:0] mag;
    logic [4:0]         exp;
  } group_t;

  typedef struct packed {
    logic                rst_n;
    logic                bc_valid;
    logic                bc_swap;
    group_t              row;
    logic                wf_valid;
    logic [1:0]          wf_col;
    group_t              fill;
  } cycle_t;

  // PARTIAL
  function automatic logic [SUM_BITS-1:0] partial(group_t row, group_t weight);
    longint total;
    longint product;
    total = 0;
    for (int k = 0; k < DEPTH; k++) begin
      product = longint'(row.mag[8*k +: 8]) * longint'(weight.mag[8*k +: 8]);
      total += (row.sign[k] != weight.sign[k]) ? -product : product;
    end
    return SUM_BITS'(total);
  endfunction

  function automatic logic [EXP_BITS-1:0] combined_exp(group_t row, group_t weight);
    return EXP_BITS'(row.exp) + EXP_BITS'(weight.exp);
  endfunction

  // REGISTER MODEL
  // Every register carries a known flag, so that nothing is judged before a
  // reset has set it. The bench may start from any state.
  class tile_model;
    group_t              fill_q;
    bit                  fill_known;
    bit [COLUMNS-1:0]    fill_flag_q;
    group_t              row_q;
    bit                  row_known;
    bit                  row_valid_q;
    bit                  swap_q;
    bit                  flags_known;

    group_t              shadow [COLUMNS];
    bit                  shadow_known [COLUMNS];
    group_t              active [COLUMNS];
    bit                  active_known [COLUMNS];

    logic [SUM_BITS-1:0] t1_sum [COLUMNS];
    logic [EXP_BITS-1:0] t1_exp [COLUMNS];
    bit                  t1_known [COLUMNS];
    bit                  t1_valid_q;
    bit                  t1_valid_known;

    logic [SUM_BITS-1:0] t2_sum [COLUMNS];
    logic [EXP_BITS-1:0] t2_exp [COLUMNS];
    bit                  t2_known [COLUMNS];
    bit                  t2_valid_q;
    bit                  t2_valid_known;

    function new();
      fill_known = 0;
      row_known = 0;
      flags_known = 0;
      t1_valid_known = 0;
      t2_valid_known = 0;
      for (int column = 0; column < COLUMNS; column++) begin
        shadow_known[column] = 0;
        active_known[column] = 0;
        t1_known[column] = 0;
        t2_known[column] = 0;
      end
    endfunction

    // One rising edge with the inputs of the cycle that it ends. Every
    // register is written from the values before the edge.
    function void edge_step(cycle_t in);
      bit reset;
      bit swap_now;
      bit swap_known;
      bit t1_load;
      bit t1_load_known;
      bit t2_load;
      bit t2_load_known;
      reset = !in.rst_n;

      // T2
      t2_load = reset || t1_valid_q;
      t2_load_known = reset || t1_valid_known;
      for (int column = 0; column < COLUMNS; column++) begin
        if (!t2_load_known) begin
          t2_known[column] = 0;
        end else if (t2_load) begin
          t2_sum[column] = t1_sum[column];
          t2_exp[column] = t1_exp[column];
          t2_known[column] = t1_known[column];
        end
      end
      t2_valid_q = !reset && t1_valid_q;
      t2_valid_known = reset || t1_valid_known;

      // T1
      t1_load = reset || row_valid_q;
      t1_load_known = reset || flags_known;
      for (int column = 0; column < COLUMNS; column++) begin
        if (!t1_load_known) begin
          t1_known[column] = 0;
        end else if (t1_load) begin
          t1_sum[column] = partial(row_q, active[column]);
          t1_exp[column] = combined_exp(row_q, active[column]);
          t1_known[column] = row_known && active_known[column];
        end
      end
      t1_valid_q = !reset && row_valid_q;
      t1_valid_known = reset || flags_known;

      // ACTIVE AND SHADOW WEIGHTS
      swap_now = reset || swap_q;
      swap_known = reset || flags_known;
      for (int column = 0; column < COLUMNS; column++) begin
        if (!swap_known) begin
          active_known[column] = 0;
        end else if (swap_now) begin
          active[column] = shadow[column];
          active_known[column] = shadow_known[column];
        end
        if (!(reset || flags_known)) begin
          shadow_known[column] = 0;
        end else if (reset || fill_flag_q[column]) begin
          shadow[column] = fill_q;
          shadow_known[column] = fill_known;
        end
      end

      // INPUT REGISTERS
      row_q = in.row;
      row_known = 1;
      fill_q = in.fill;
      fill_known = 1;
      row_valid_q = !reset && in.bc_valid;
      swap_q = !reset && in.bc_swap;
      for (int column = 0; column < COLUMNS; column++) begin
        fill_flag_q[column] = !reset && in.wf_valid && in.wf_col == 2'(column);
      end
      flags_known = 1;
    endfunction
  endclass

endpackage
