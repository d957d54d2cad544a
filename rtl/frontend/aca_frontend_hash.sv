// Row index and random word
module aca_frontend_hash
  import aca_pkg::*;
(
  input  logic [KEY_BITS-1:0]              key,
  input  logic [RANDOM_BITS-1:0]           sequence_number,
  input  logic [ROWS-1:0][INDEX_BITS-1:0]  seed,
  input  logic [ROWS-1:0][RANDOM_BITS-1:0] random_key,
  output logic [ROWS-1:0][INDEX_BITS-1:0]  index,
  output logic [ROWS-1:0][RANDOM_BITS-1:0] random_word
);

  localparam logic [ROWS-1:0][INDEX_BITS-1:0] INDEX_POLYNOMIAL = {11'h0E1, 11'h125, 11'h02B, 11'h005};
  localparam logic [RANDOM_BITS-1:0] HASH_POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [RANDOM_BITS-1:0] HASH_START = 32'hFFFF_FFFF;
  localparam logic [KEY_BITS-1:0] KEY_BIT_ZERO = {{(KEY_BITS - 1){1'b0}}, 1'b1};

  // Shift a key through the index register, bit 103 first
  function automatic logic [INDEX_BITS-1:0] index_crc(
    input logic [INDEX_BITS-1:0] polynomial,
    input logic [INDEX_BITS-1:0] start,
    input logic [KEY_BITS-1:0]   data
  );
    logic [INDEX_BITS-1:0] state;
    logic                  feedback;
    state = start;
    for (int b = KEY_BITS - 1; b >= 0; b--) begin
      feedback = state[INDEX_BITS-1] ^ data[b];
      state = state << 1;
      if (feedback) begin
        state = state ^ polynomial;
      end
    end
    return state;
  endfunction

  // Shift a key through the hash register, bit 103 first
  function automatic logic [RANDOM_BITS-1:0] hash_crc(
    input logic [RANDOM_BITS-1:0] start,
    input logic [KEY_BITS-1:0]    data
  );
    logic [RANDOM_BITS-1:0] state;
    logic                   feedback;
    state = start;
    for (int b = KEY_BITS - 1; b >= 0; b--) begin
      feedback = state[RANDOM_BITS-1] ^ data[b];
      state = state << 1;
      if (feedback) begin
        state = state ^ HASH_POLYNOMIAL;
      end
    end
    return state;
  endfunction

  // Collect the index response to each key bit
  function automatic logic [INDEX_BITS-1:0][KEY_BITS-1:0] index_key_matrix(
    input logic [INDEX_BITS-1:0] polynomial
  );
    logic [INDEX_BITS-1:0] column;
    index_key_matrix = '0;
    for (int j = 0; j < KEY_BITS; j++) begin
      column = index_crc(polynomial, '0, KEY_BIT_ZERO << j);
      for (int i = 0; i < INDEX_BITS; i++) begin
        index_key_matrix[i][j] = column[i];
      end
    end
  endfunction

  // Collect the index response to each seed bit
  function automatic logic [INDEX_BITS-1:0][INDEX_BITS-1:0] index_seed_matrix(
    input logic [INDEX_BITS-1:0] polynomial
  );
    logic [INDEX_BITS-1:0] column;
    index_seed_matrix = '0;
    for (int j = 0; j < INDEX_BITS; j++) begin
      column = index_crc(polynomial, INDEX_BITS'(1) << j, '0);
      for (int i = 0; i < INDEX_BITS; i++) begin
        index_seed_matrix[i][j] = column[i];
      end
    end
  endfunction

  // Collect the hash response to each key bit
  function automatic logic [RANDOM_BITS-1:0][KEY_BITS-1:0] hash_key_matrix();
    logic [RANDOM_BITS-1:0] column;
    hash_key_matrix = '0;
    for (int j = 0; j < KEY_BITS; j++) begin
      column = hash_crc('0, KEY_BIT_ZERO << j);
      for (int i = 0; i < RANDOM_BITS; i++) begin
        hash_key_matrix[i][j] = column[i];
      end
    end
  endfunction

  function automatic logic [RANDOM_BITS-1:0] rotate_left(
    input logic [RANDOM_BITS-1:0] value,
    input int                     amount
  );
    return (value << amount) | (value >> (RANDOM_BITS - amount));
  endfunction

  localparam logic [RANDOM_BITS-1:0][KEY_BITS-1:0] HASH_MATRIX = hash_key_matrix();
  localparam logic [RANDOM_BITS-1:0] HASH_OFFSET = hash_crc(HASH_START, '0);

  logic [RANDOM_BITS-1:0] hash;

  // Hash the key once for all rows
  always_comb begin
    for (int i = 0; i < RANDOM_BITS; i++) begin
      hash[i] = (^(key & HASH_MATRIX[i])) ^ HASH_OFFSET[i];
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    localparam logic [INDEX_BITS-1:0][KEY_BITS-1:0] KEY_MATRIX = index_key_matrix(INDEX_POLYNOMIAL[row]);
    localparam logic [INDEX_BITS-1:0][INDEX_BITS-1:0] SEED_MATRIX = index_seed_matrix(INDEX_POLYNOMIAL[row]);

    logic [INDEX_BITS-1:0]  row_index;
    logic [RANDOM_BITS-1:0] x0;
    logic [RANDOM_BITS-1:0] x1;

    // Multiply key and seed by the row matrices
    always_comb begin
      for (int i = 0; i < INDEX_BITS; i++) begin
        row_index[i] = (^(key & KEY_MATRIX[i])) ^ (^(seed[row] & SEED_MATRIX[i]));
      end
    end

    assign index[row] = row_index;

    // Mix in the row key and the sequence number
    assign x0 = hash ^ random_key[row] ^ sequence_number;
    assign x1 = x0 ^ rotate_left(x0, 5) ^ (rotate_left(x0, 1) & rotate_left(x0, 2));
    assign random_word[row] = x1 ^ rotate_left(x1, 11) ^ (rotate_left(x1, 3) & rotate_left(x1, 7));
  end

endmodule
