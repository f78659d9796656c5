package gemm_model_pkg;

  localparam int DEPTH = 16;   // elements of a block slice
  localparam int COLUMNS = 32;

  typedef logic [7:0] code_array_t[];
  typedef logic [15:0] result_array_t[];

  typedef struct packed {
    logic       sign;
    logic [7:0] significand;
    logic [4:0] exponent;
    logic       special;
  } element_t;

  typedef struct packed {
    logic [DEPTH-1:0]      sign;
    logic [DEPTH-1:0][7:0] magnitude;
    logic [4:0]            exponent;
    logic                  special;
  } group_t;

  // FP8 DECODE

  function automatic element_t decode(logic [7:0] code, logic e5m2);
    element_t element;
    logic [4:0] field;

    element.sign = code[7];
    if (!e5m2) begin
      field = {1'b0, code[6:3]};
      element.exponent = (field == 0) ? 5'd9 : field + 5'd8;
      element.significand = {field != 0, code[2:0], 4'b0000};
      element.special = (code[6:0] == 7'h7f);
    end else begin
      field = code[6:2];
      element.exponent = (field == 0) ? 5'd1 : field;
      element.significand = {field != 0, code[1:0], 5'b00000};
      element.special = (field == 5'd31);
    end
    if (element.special)
      element.significand = 0;
    return element;
  endfunction

  // GROUP CONVERSION

  function automatic group_t convert(logic [DEPTH-1:0][7:0] codes, logic e5m2);
    /*verilator no_inline_task*/
    group_t group;
    element_t element[DEPTH];
    int shift;

    group.exponent = 0;
    group.special = 0;
    for (int k = 0; k < DEPTH; k++) begin
      element[k] = decode(codes[k], e5m2);
      if (element[k].special)
        group.special = 1;
      if (element[k].significand != 0 && element[k].exponent > group.exponent)
        group.exponent = element[k].exponent;
    end

    for (int k = 0; k < DEPTH; k++) begin
      group.sign[k] = element[k].sign;
      shift = int'(group.exponent) - int'(element[k].exponent);
      if (element[k].significand == 0 || shift >= 8)
        group.magnitude[k] = 0;
      else
        group.magnitude[k] = element[k].significand >> shift;
    end
    return group;
  endfunction

  // TILE PARTIAL

  function automatic int partial(group_t row, group_t column);
    /*verilator no_inline_task*/
    int sum;
    int product;

    sum = 0;
    for (int k = 0; k < DEPTH; k++) begin
      product = int'(row.magnitude[k]) * int'(column.magnitude[k]);
      sum += (row.sign[k] ^ column.sign[k]) ? -product : product;
    end
    return sum;
  endfunction

  // ACCUMULATOR

  // Floor shift of a signed value; 24 places or more leave only the sign.
  function automatic longint shift_floor(longint value, int places);
    if (places >= 24)
      return (value < 0) ? -1 : 0;
    return value >>> places;
  endfunction

  // DRAIN

  function automatic logic [15:0] to_bf16(int sum, int exponent);
    logic        sign;
    logic [23:0] magnitude;
    logic [23:0] normal;
    logic [8:0]  mantissa;
    int          lead;
    int          field;

    if (sum == 0)
      return 16'h0000;
    sign = (sum < 0);
    magnitude = sign ? 24'(-sum) : 24'(sum);
    lead = 23;
    while (!magnitude[lead])
      lead--;
    normal = magnitude << (23 - lead);
    mantissa = {1'b0, normal[23:16]};
    if (normal[15] && (normal[14:0] != 0 || normal[16]))
      mantissa++;
    field = lead + exponent + 83;
    if (mantissa[8]) begin
      field++;
      mantissa = 9'h080;
    end
    return {sign, 8'(field), mantissa[6:0]};
  endfunction

  // JOB

  // Activations are indexed [block][row][element], weights [block][column][element]
  // and results [row][column].
  function automatic void run_job(int rows, int blocks, logic act_e5m2, logic wgt_e5m2,
                                  code_array_t act, code_array_t wgt,
                                  output result_array_t results, output logic nan_seen);
    /*verilator no_inline_task*/
    group_t column[COLUMNS];
    group_t row;
    int     exponent[];
    int     sums[];
    longint total[COLUMNS];
    int     weight_max;
    int     block_exponent;
    int     next_exponent;
    int     old_sum;
    int     column_exponent;
    logic   overflow;
    logic [DEPTH-1:0][7:0] codes;

    exponent = new[rows];
    sums = new[rows * COLUMNS];
    nan_seen = 0;

    for (int b = 0; b < blocks; b++) begin
      weight_max = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        for (int k = 0; k < DEPTH; k++)
          codes[k] = wgt[(b * COLUMNS + c) * DEPTH + k];
        column[c] = convert(codes, wgt_e5m2);
        if (column[c].special)
          nan_seen = 1;
        if (column[c].exponent > weight_max)
          weight_max = column[c].exponent;
      end

      for (int r = 0; r < rows; r++) begin
        for (int k = 0; k < DEPTH; k++)
          codes[k] = act[(b * rows + r) * DEPTH + k];
        row = convert(codes, act_e5m2);
        if (row.special)
          nan_seen = 1;

        block_exponent = row.exponent + weight_max;
        if (b == 0)
          next_exponent = block_exponent;
        else
          next_exponent = (block_exponent > exponent[r]) ? block_exponent : exponent[r];

        overflow = 0;
        for (int c = 0; c < COLUMNS; c++) begin
          old_sum = (b == 0) ? 0 : sums[r * COLUMNS + c];
          column_exponent = row.exponent + column[c].exponent;
          total[c] = ((b == 0) ? 0 : shift_floor(old_sum, next_exponent - exponent[r]))
                   + shift_floor(partial(row, column[c]), next_exponent - column_exponent);
          if (total[c] > 64'sd8388607 || total[c] < -64'sd8388608)
            overflow = 1;
        end

        for (int c = 0; c < COLUMNS; c++)
          sums[r * COLUMNS + c] = int'(overflow ? total[c] >>> 1 : total[c]);
        exponent[r] = next_exponent + (overflow ? 1 : 0);
      end
    end

    results = new[rows * COLUMNS];
    for (int r = 0; r < rows; r++)
      for (int c = 0; c < COLUMNS; c++)
        results[r * COLUMNS + c] = to_bf16(sums[r * COLUMNS + c], exponent[r]);
  endfunction

  // INDEPENDENT ROUNDING

  // BF16 of a real by its IEEE double bits, round to nearest even. Used only to
  // check the model on single blocks where no magnitude bit is truncated.
  function automatic logic [15:0] real_to_bf16(real value);
    logic [63:0] bits;
    logic [8:0]  mantissa;
    int          field;

    if (value == 0.0)
      return 16'h0000;
    bits = $realtobits(value);
    field = int'(bits[62:52]) - 1023 + 127;
    mantissa = {2'b01, bits[51:45]};
    if (bits[44] && (bits[43:0] != 0 || bits[45]))
      mantissa++;
    if (mantissa[8]) begin
      field++;
      mantissa = 9'h080;
    end
    return {bits[63], 8'(field), mantissa[6:0]};
  endfunction

  function automatic real code_value(logic [7:0] code, logic e5m2);
    int  field;
    int  mantissa;
    int  bias;
    real fraction;
    real value;

    field = e5m2 ? int'(code[6:2]) : int'(code[6:3]);
    mantissa = e5m2 ? int'(code[1:0]) : int'(code[2:0]);
    bias = e5m2 ? 15 : 7;
    fraction = e5m2 ? mantissa / 4.0 : mantissa / 8.0;

    if ((e5m2 && field == 31) || (!e5m2 && code[6:0] == 7'h7f))
      return 0.0;
    if (field == 0)
      value = fraction * 2.0 ** (1 - bias);
    else
      value = (1.0 + fraction) * 2.0 ** (field - bias);
    return code[7] ? -value : value;
  endfunction

endpackage
