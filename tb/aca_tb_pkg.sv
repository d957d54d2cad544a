// Sunflower-ACA scoreboard functions
package aca_tb_pkg;

  localparam int ROWS       = 4;
  localparam int BUCKETS    = 8;
  localparam int WORDS      = 256;
  localparam int DATA_BITS  = 117;
  localparam int MANT_MAX   = 16383;

  typedef logic [116:0] word_t;
  typedef logic [103:0] key_t;
  typedef logic [18:0]  estimate_t;

  // Row generator polynomials without the x^11 term
  localparam logic [10:0] ROW_POLY [ROWS] = '{11'h005, 11'h02B, 11'h125, 11'h0E1};

  // Register offsets
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_EPOCH_COUNT    = 12'h00C;
  localparam logic [11:0] REG_ECC_CORRECTED  = 12'h010;
  localparam logic [11:0] REG_ECC_UNCORR     = 12'h014;
  localparam logic [11:0] REG_TICKS_MISSED   = 12'h018;
  localparam logic [11:0] REG_SEED_ROW0      = 12'h100;
  localparam logic [11:0] REG_KEY_ROW0       = 12'h110;
  localparam logic [11:0] REG_THRESH_BYTES   = 12'h120;
  localparam logic [11:0] REG_THRESH_PACKETS = 12'h124;
  localparam logic [11:0] REG_INJECT         = 12'h128;
  localparam logic [11:0] REG_RPT_STATUS     = 12'h12C;
  localparam logic [31:0] BLOCK_ID           = 32'h0ACA_00A0;

  // Compute a row index
  function automatic logic [10:0] row_crc(key_t key, logic [10:0] seed, int row);
    logic [10:0] r;
    logic feedback;
    r = seed;
    for (int i = 103; i >= 0; i--) begin
      feedback = r[10] ^ key[i];
      r = {r[9:0], 1'b0};
      if (feedback) r = r ^ ROW_POLY[row];
    end
    return r;
  endfunction

  // Compute the key hash of the random word
  function automatic logic [31:0] key_crc32(key_t key);
    logic [31:0] r;
    logic feedback;
    r = 32'hFFFF_FFFF;
    for (int i = 103; i >= 0; i--) begin
      feedback = r[31] ^ key[i];
      r = {r[30:0], 1'b0};
      if (feedback) r = r ^ 32'h04C1_1DB7;
    end
    return r;
  endfunction

  function automatic logic [31:0] rotl(logic [31:0] x, int s);
    return (x << s) | (x >> (32 - s));
  endfunction

  function automatic logic [31:0] mix(logic [31:0] x0);
    logic [31:0] x1;
    x1 = x0 ^ rotl(x0, 5) ^ (rotl(x0, 1) & rotl(x0, 2));
    return x1 ^ rotl(x1, 11) ^ (rotl(x1, 3) & rotl(x1, 7));
  endfunction

  function automatic logic [31:0] row_random(logic [31:0] hash, logic [31:0] row_key, logic [31:0] sequence_number);
    return mix(hash ^ row_key ^ sequence_number);
  endfunction

  // Derive the compare values and rounding bits
  function automatic logic [30:0] byte_compare(logic [31:0] w);
    return w[30:0];
  endfunction

  function automatic logic [30:0] packet_compare(logic [31:0] w);
    logic [30:0] r;
    for (int i = 0; i < 31; i++) r[i] = w[(i + 16) % 32];
    return r;
  endfunction

  function automatic logic [7:0] byte_rounding(logic [31:0] w);
    logic [7:0] q;
    for (int k = 0; k < 8; k++) q[k] = w[k + 8] ^ w[31 - k];
    return q;
  endfunction

  function automatic logic [7:0] packet_rounding(logic [31:0] w);
    logic [7:0] q;
    for (int k = 0; k < 8; k++) q[k] = w[k] ^ w[23 - k];
    return q;
  endfunction

  function automatic int unsigned increment(int unsigned amount, int exponent, logic [30:0] compare);
    longint unsigned mask;
    if (exponent == 0) return amount;
    mask = (64'd1 << exponent) - 1;
    return (amount >> exponent) + (((longint'(compare) & mask) < (longint'(amount) & mask)) ? 1 : 0);
  endfunction

  function automatic estimate_t normalize(int exponent, logic [13:0] mantissa);
    while (exponent > 0 && !mantissa[13]) begin
      mantissa = mantissa << 1;
      exponent--;
    end
    return {exponent[4:0], mantissa};
  endfunction

  function automatic int unsigned word_mantissa(word_t w, int bucket);
    return int'(w[14*bucket +: 14]);
  endfunction

  function automatic int word_exponent(word_t w);
    return int'(w[116:112]);
  endfunction

  function automatic estimate_t word_estimate(word_t w, int bucket);
    return normalize(word_exponent(w), w[14*bucket +: 14]);
  endfunction

  function automatic longint unsigned word_value(word_t w, int bucket);
    return longint'(word_mantissa(w, bucket)) << word_exponent(w);
  endfunction

  function automatic longint unsigned estimate_value(estimate_t e);
    return longint'(e[13:0]) << e[18:14];
  endfunction

  // Add an amount to one bucket
  function automatic word_t word_update(word_t w, int bucket, int unsigned amount, logic [30:0] compare,
                                        logic [7:0] rounding, output estimate_t estimate);
    int unsigned m [BUCKETS];
    int unsigned sum, v;
    int e;
    for (int k = 0; k < BUCKETS; k++) m[k] = word_mantissa(w, k);
    e = word_exponent(w);
    sum = m[bucket] + increment(amount, e, compare);
    if (sum > MANT_MAX) begin
      if (e < 31) begin
        e++;
        for (int k = 0; k < BUCKETS; k++) begin
          v = (k == bucket) ? sum : m[k];
          m[k] = (v >> 1) + (((v & 1) != 0 && rounding[k]) ? 1 : 0);
        end
      end else begin
        m[bucket] = MANT_MAX;
      end
    end else begin
      m[bucket] = sum;
    end
    for (int k = 0; k < BUCKETS; k++) w[14*k +: 14] = m[k][13:0];
    w[116:112] = e[4:0];
    estimate = normalize(e, m[bucket][13:0]);
    return w;
  endfunction

  // Hamming position of data bit j
  function automatic int hamming_position(int j);
    int p, count;
    count = -1;
    p = 2;
    while (count < j) begin
      p++;
      if ((p & (p - 1)) != 0) count++;
    end
    return p;
  endfunction

  function automatic logic [6:0] check_bits(word_t d);
    logic [6:0] c;
    int p;
    c = '0;
    for (int j = 0; j < DATA_BITS; j++) begin
      p = hamming_position(j);
      if (d[j]) c = c ^ p[6:0];
    end
    return c;
  endfunction

  function automatic logic [127:0] ecc_encode(word_t d);
    logic [127:0] code;
    code = '0;
    code[116:0] = d;
    code[123:117] = check_bits(d);
    code[124] = ^code[123:0];
    return code;
  endfunction

  // Decode a stored word, giving status 0 when clean, 1 when corrected and 2 when uncorrectable
  function automatic word_t ecc_decode(logic [127:0] code, output int status);
    word_t d;
    logic [6:0] s;
    logic q;
    d = code[116:0];
    s = check_bits(d) ^ code[123:117];
    q = ^code[124:0];
    if (q) begin
      status = 1;
      for (int j = 0; j < DATA_BITS; j++)
        if (hamming_position(j) == int'(s)) d[j] = ~d[j];
    end else if (s != 0) begin
      status = 2;
    end else begin
      status = 0;
    end
    return d;
  endfunction

  // Sweep beat j of one row, from its two banks
  function automatic logic [15:0] sweep_beat(word_t byte_word, word_t packet_word, int j);
    logic [127:0] export_word;
    export_word = '0;
    export_word[116:0] = (j < 8) ? byte_word : packet_word;
    return export_word[16*(j % 8) +: 16];
  endfunction

  // Find the seed that places a key at an index
  function automatic logic [10:0] seed_for_index(key_t key, int row, logic [10:0] index);
    for (int s = 0; s < 2048; s++)
      if (row_crc(key, s[10:0], row) == index) return s[10:0];
    return '0;
  endfunction

  // Find a key change that moves the index of every key by a given XOR in each row
  // The row CRCs are linear in the key and the seed cancels, so key bits 43:0 span the 44 index bits of the four
  // rows. Gauss-Jordan elimination over those bits gives the change.
  function automatic key_t key_offset(logic [10:0] offset [ROWS]);
    logic [43:0] image [44];
    key_t        source [44];
    logic [43:0] target, swap_image;
    key_t        swap_source, result;
    int          pivot;

    // Map every key bit to the index bits it flips
    for (int i = 0; i < 44; i++) begin
      source[i] = key_t'(1) << i;
      for (int r = 0; r < ROWS; r++) image[i][11*r +: 11] = row_crc(source[i], 11'd0, r);
    end
    for (int r = 0; r < ROWS; r++) target[11*r +: 11] = offset[r];

    // Reduce to one key change per index bit
    for (int j = 0; j < 44; j++) begin
      pivot = -1;
      for (int i = j; i < 44 && pivot < 0; i++) if (image[i][j]) pivot = i;
      if (pivot < 0) return '0;
      swap_image = image[j];
      image[j] = image[pivot];
      image[pivot] = swap_image;
      swap_source = source[j];
      source[j] = source[pivot];
      source[pivot] = swap_source;
      for (int i = 0; i < 44; i++)
        if (i != j && image[i][j]) begin
          image[i] = image[i] ^ image[j];
          source[i] = source[i] ^ source[j];
        end
    end

    result = '0;
    for (int j = 0; j < 44; j++) if (target[j]) result = result ^ source[j];
    return result;
  endfunction

endpackage
