// Sizes shared by the tile and the top of the GEMM unit.
package gemm_pkg;

  // ARRAY
  localparam int K = 16;                      // column depth of a block
  localparam int TILES = 8;
  localparam int TILE_COLUMNS = 4;
  localparam int LANES = TILES * TILE_COLUMNS;  // output columns

  // NUMBER WIDTHS
  localparam int MAG_WIDTH = 8;               // converted operand magnitude
  localparam int SIG_WIDTH = 4;               // implicit bit and mantissa, left-aligned
  localparam int GROUP_EXP_WIDTH = 5;         // row or column exponent
  localparam int EXP_VALUES = 32;             // values of a rebased exponent
  localparam int PART_EXP_WIDTH = 6;          // combined exponent of a partial
  localparam int PART_WIDTH = 21;             // tile partial, two's complement
  localparam int SUM_WIDTH = 24;              // accumulator sum, two's complement
  localparam int ROW_EXP_WIDTH = 8;           // accumulator row exponent
  localparam int BF16_WIDTH = 16;

  // JOB LIMITS
  localparam int ROWS = 512;
  localparam int BLOCKS = 64;
  localparam int ROW_INDEX_WIDTH = 9;
  localparam int ROW_COUNT_WIDTH = 10;
  localparam int BLOCK_INDEX_WIDTH = 6;
  localparam int BLOCK_COUNT_WIDTH = 7;

  // MEMORIES
  localparam int SRAM_ADDR_WIDTH = 8;
  localparam int SRAM_WIDTH = 128;
  localparam int EXP_SRAM_WIDTH = 32;
  localparam int ACC_MACROS = 6;              // macros in one accumulator bank
  localparam int ACC_WORD_WIDTH = LANES * SUM_WIDTH;
  localparam int ACT_BEAT_WIDTH = 2 * K * 8;
  localparam int WGT_BEAT_WIDTH = K * 8;
  localparam int RESULT_LANES = 8;            // results in one output beat

  // PIPELINE
  localparam int LATENCY = 7;                 // activation read to accumulator write, in edges

endpackage
