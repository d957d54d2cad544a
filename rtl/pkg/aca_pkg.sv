// Sunflower-ACA shared definitions
package aca_pkg;

  // Counter word
  localparam int BUCKETS_PER_WORD = 8;
  localparam int MANTISSA_BITS    = 14;
  localparam int EXPONENT_BITS    = 5;
  localparam int WORD_BITS        = 128;
  localparam int DATA_BITS        = MANTISSA_BITS * BUCKETS_PER_WORD + EXPONENT_BITS;
  localparam int CHECK_BITS       = 7;
  localparam int CODE_BITS        = DATA_BITS + CHECK_BITS + 1;
  localparam int ESTIMATE_BITS    = EXPONENT_BITS + MANTISSA_BITS;

  // Array geometry
  localparam int ROWS          = 4;
  localparam int WORDS_PER_BANK = 256;
  localparam int INDEX_BITS    = 11;
  localparam int KEY_BITS      = 104;
  localparam int LENGTH_BITS   = 14;
  localparam int CLASS_BITS    = 4;
  localparam int RANDOM_BITS   = 32;

  // Tile bus operations
  localparam logic [2:0] OP_IDLE   = 3'd0;
  localparam logic [2:0] OP_UPDATE = 3'd1;
  localparam logic [2:0] OP_SWEEP  = 3'd2;
  localparam logic [2:0] OP_INJECT = 3'd3;
  localparam logic [2:0] OP_WEIGHT = 3'd4;

  // Post-reset SRAM clear
  localparam int CLEAR_CYCLES = 128;

  // Identification
  localparam logic [31:0] BLOCK_ID = 32'h0ACA_00A0;

endpackage
