// Counter bank with read-modify-write pipeline
module aca_bank
  import aca_pkg::*;
#(
  parameter bit PACKETS = 1'b0
) (
  input  logic                        clk,

  // Stage 3
  input  logic [1:0]                  read_enable,
  input  logic [6:0]                  read_address,
  input  logic [LENGTH_BITS-1:0]      amount3,
  input  logic [RANDOM_BITS-1:0]      random3,

  // Stages 4 to 6
  input  logic                        read_half4,
  input  logic [LENGTH_BITS-1:0]      amount4,
  input  logic [LENGTH_BITS-1:0]      amount5,
  input  logic [LENGTH_BITS-1:0]      amount6,
  input  logic                        read_valid5,
  input  logic [4:2]                  forward5,
  input  logic                        same_word5,
  input  logic [2:0]                  bucket5,
  input  logic                        same_word6,
  input  logic                        update6,
  input  logic                        sweep6,
  input  logic [2:0]                  bucket6,

  // Write port
  input  logic [1:0]                  write_enable,
  input  logic [6:0]                  write_address,
  input  logic                        write_clear,
  input  logic [WORD_BITS-1:0]        write_flip,

  // Results
  output logic [DATA_BITS-1:0]        base_word,
  output logic [EXPONENT_BITS-1:0]    result_exponent,
  output logic [MANTISSA_BITS-1:0]    result_mantissa,
  output logic                        sram_single,
  output logic                        sram_double
);

  localparam int B = BUCKETS_PER_WORD;
  localparam int M = MANTISSA_BITS;
  localparam int E = EXPONENT_BITS;

  // Compare value and rounding bits of this bank
  logic [30:0]  compare3;
  logic [B-1:0] rounding3;
  logic [B-1:0] rounding4;
  logic [B-1:0] rounding5;
  logic [B-1:0] rounding6;

  always_comb begin
    for (int i = 0; i < 31; i++) begin
      compare3[i] = PACKETS ? random3[(i + 16) % 32] : random3[i];
    end
    for (int k = 0; k < B; k++) begin
      rounding3[k] = PACKETS ? (random3[k] ^ random3[23 - k]) : (random3[k + 8] ^ random3[31 - k]);
    end
  end

  always_ff @(posedge clk) begin
    rounding4 <= rounding3;
    rounding5 <= rounding4;
    rounding6 <= rounding5;
  end

  // Increment table
  logic [M-1:0] increment5 [32];

  aca_increment_table u_increment (
    .clk       (clk),
    .amount3   (amount3),
    .compare3  (compare3),
    .amount4   (amount4),
    .amount5   (amount5),
    .increment (increment5)
  );

  // Storage, two deep halves of two 64-bit macros
  logic [WORD_BITS-1:0] read_data [2];
  logic [WORD_BITS-1:0] write_code;
  logic [WORD_BITS-1:0] write_data;

  aca_sram_128x64 u_sram_half0_low (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data[0][63:0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .write_mask    ('1)
  );

  aca_sram_128x64 u_sram_half0_high (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data[0][127:64]),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .write_mask    ('1)
  );

  aca_sram_128x64 u_sram_half1_low (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data[1][63:0]),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .write_mask    ('1)
  );

  aca_sram_128x64 u_sram_half1_high (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data[1][127:64]),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .write_mask    ('1)
  );

  // Decode the addressed half
  logic [WORD_BITS-1:0] read_word;
  logic [DATA_BITS-1:0] corrected;
  logic                 single_error;
  logic                 double_error;

  assign read_word = read_half4 ? read_data[1] : read_data[0];

  aca_ecc_decode u_decode (
    .clk          (clk),
    .code_in      (read_word[CODE_BITS-1:0]),
    .data_out     (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  // Loop register and its delayed copies
  logic [DATA_BITS-1:0] loop_word;
  logic [M-1:0]         loop_target;
  logic                 loop_bumped;
  logic                 loop_swept;
  logic [DATA_BITS-1:0] delayed_word [2];

  // Forward the newest copy into stage 6
  logic [DATA_BITS-1:0] word_next;
  logic                 sram_used;

  always_comb begin
    if (forward5[2]) begin
      word_next = loop_word;
    end else if (forward5[3]) begin
      word_next = delayed_word[0];
    end else if (forward5[4]) begin
      word_next = delayed_word[1];
    end else begin
      word_next = corrected;
    end
  end

  assign sram_used = read_valid5 && forward5 == '0;

  // Follow the base exponent of the operation ahead when it hits this word.
  // It may have taken a forwarded clean copy while the SRAM still returns an
  // injected double error, so the exponent of word_next can be wrong there.
  logic [E-1:0] base_exponent;
  logic [E-1:0] candidate_exponent;
  logic [M-1:0] increment_above5 [32];

  assign base_exponent      = base_word[M*B+:E];
  assign candidate_exponent = same_word5 ? base_exponent : word_next[M*B+:E];

  // Shift the table by one exponent so that both candidates share one select
  always_comb begin
    for (int e = 0; e < 31; e++) begin
      increment_above5[e] = increment5[e+1];
    end
    increment_above5[31] = '0;
  end

  // Stage 6 register
  logic [DATA_BITS-1:0] word6;
  logic [M-1:0]         target6;
  logic [M-1:0]         increment6;
  logic [M-1:0]         increment_bumped6;

  always_ff @(posedge clk) begin
    word6             <= word_next;
    target6           <= word_next[M*int'(bucket5)+:M];
    increment6        <= increment5[candidate_exponent];
    increment_bumped6 <= increment_above5[candidate_exponent];
    sram_single       <= sram_used && single_error;
    sram_double       <= sram_used && double_error;
  end

  // Stage 7 loop
  logic [DATA_BITS-1:0] next_word;
  logic [M-1:0]         next_target;
  logic [M-1:0]         target_value;
  logic                 bumped;

  aca_word_update u_update (
    .update           (update6),
    .sweep            (sweep6),
    .bucket           (bucket6),
    .next_bucket      (bucket5),
    .rounding         (rounding6),
    .same_word        (same_word6),
    .loop_word        (loop_word),
    .loop_target      (loop_target),
    .loop_bumped      (loop_bumped),
    .loop_swept       (loop_swept),
    .word             (word6),
    .target           (target6),
    .increment        (increment6),
    .increment_bumped (increment_bumped6),
    .increment_swept  (amount6),
    .base_word        (base_word),
    .next_word        (next_word),
    .next_target      (next_target),
    .target_value     (target_value),
    .bumped           (bumped)
  );

  always_ff @(posedge clk) begin
    loop_word       <= next_word;
    loop_target     <= next_target;
    loop_bumped     <= bumped;
    loop_swept      <= sweep6;
    result_mantissa <= target_value;
    delayed_word[0] <= loop_word;
    delayed_word[1] <= delayed_word[0];
  end

  assign result_exponent = loop_word[M*B+:E];

  // Encode the loop register for the write port
  logic [CODE_BITS-1:0] loop_code;

  aca_ecc_encode u_encode (
    .data (loop_word),
    .code (loop_code)
  );

  assign write_code = WORD_BITS'(loop_code) ^ write_flip;
  assign write_data = write_clear ? '0 : write_code;

  // Ignore the unused top of the read word
  logic unused_read;

  assign unused_read = ^read_word[WORD_BITS-1:CODE_BITS];

endmodule
