// Same-word update loop
module aca_word_update
  import aca_pkg::*;
(
  input  logic                     update,
  input  logic                     sweep,
  input  logic [2:0]               bucket,
  input  logic [2:0]               next_bucket,
  input  logic [BUCKETS_PER_WORD-1:0] rounding,

  input  logic                     same_word,
  input  logic [DATA_BITS-1:0]     loop_word,
  input  logic [MANTISSA_BITS-1:0] loop_target,
  input  logic                     loop_bumped,
  input  logic                     loop_swept,

  input  logic [DATA_BITS-1:0]     word,
  input  logic [MANTISSA_BITS-1:0] target,
  input  logic [MANTISSA_BITS-1:0] increment,
  input  logic [MANTISSA_BITS-1:0] increment_bumped,
  input  logic [MANTISSA_BITS-1:0] increment_swept,

  output logic [DATA_BITS-1:0]     base_word,
  output logic [DATA_BITS-1:0]     next_word,
  output logic [MANTISSA_BITS-1:0] next_target,
  output logic [MANTISSA_BITS-1:0] target_value,
  output logic                     bumped
);

  localparam int B = BUCKETS_PER_WORD;
  localparam int M = MANTISSA_BITS;
  localparam int E = EXPONENT_BITS;

  logic [M-1:0] base_mantissa [B];
  logic [M-1:0] plain [B];
  logic [M-1:0] halved [B];
  logic [M-1:0] next_mantissa [B];
  logic [E-1:0] base_exponent;
  logic [M-1:0] base_target;
  logic [M-1:0] chosen_increment;
  logic [M:0]   sum;
  logic [M:0]   sum_rounded;
  logic         exponent_full;
  logic         rescale;
  logic         saturate;

  // Take the result of the operation ahead when it hit this word
  assign base_word   = same_word ? loop_word : word;
  assign base_target = same_word ? loop_target : target;

  // Pick the increment that matches the exponent of the base
  always_comb begin
    if (same_word && loop_swept) begin
      chosen_increment = increment_swept;
    end else if (same_word && loop_bumped) begin
      chosen_increment = increment_bumped;
    end else begin
      chosen_increment = increment;
    end
  end

  // Add with and without the rounding bit as carry-in.
  // Halving (v + q) equals (v >> 1) + (v[0] & q), so no second adder is needed.
  assign sum         = {1'b0, base_target} + {1'b0, chosen_increment};
  assign sum_rounded = {1'b0, base_target} + {1'b0, chosen_increment} + (M + 1)'(rounding[bucket]);

  assign base_exponent = base_word[M*B+:E];
  assign exponent_full = &base_exponent;
  assign rescale       = update && sum[M] && !exponent_full;
  assign saturate      = update && sum[M] && exponent_full;

  // Prepare every bucket off the carry path
  for (genvar k = 0; k < B; k++) begin : gen_bucket
    assign base_mantissa[k] = base_word[M*k+:M];
    assign plain[k]         = sweep ? '0 : base_mantissa[k];
    assign halved[k]        = M'(base_mantissa[k][M-1:1]) + M'(base_mantissa[k][0] && rounding[k]);
  end

  // Select the new target mantissa
  always_comb begin
    if (!update) begin
      target_value = plain[bucket];
    end else if (rescale) begin
      target_value = sum_rounded[M:1];
    end else if (saturate) begin
      target_value = '1;
    end else begin
      target_value = sum[M-1:0];
    end
  end

  // Assemble the new word
  always_comb begin
    for (int k = 0; k < B; k++) begin
      if (k == int'(bucket)) begin
        next_mantissa[k] = target_value;
      end else if (rescale) begin
        next_mantissa[k] = halved[k];
      end else begin
        next_mantissa[k] = plain[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < B; k++) begin
      next_word[M*k+:M] = next_mantissa[k];
    end
    if (sweep) begin
      next_word[M*B+:E] = '0;
    end else if (rescale) begin
      next_word[M*B+:E] = base_exponent + 1'b1;
    end else begin
      next_word[M*B+:E] = base_exponent;
    end
  end

  // Preselect the target of the next operation.
  // This keeps the bucket select of the loop register out of the loop.
  always_comb begin
    if (next_bucket == bucket) begin
      next_target = target_value;
    end else if (rescale) begin
      next_target = halved[next_bucket];
    end else begin
      next_target = plain[next_bucket];
    end
  end

  assign bumped = rescale;

  // Only the halved rounded sum is used
  logic unused_sum;

  assign unused_sum = sum_rounded[0];

endmodule
