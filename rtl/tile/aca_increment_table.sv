// Stochastic increment for every exponent
module aca_increment_table
  import aca_pkg::*;
(
  input  logic                     clk,
  input  logic [MANTISSA_BITS-1:0] amount3,
  input  logic [30:0]              compare3,
  input  logic [MANTISSA_BITS-1:0] amount4,
  input  logic [MANTISSA_BITS-1:0] amount5,
  output logic [MANTISSA_BITS-1:0] increment [32]
);

  localparam int M = MANTISSA_BITS;

  logic [31:1] below_next;
  logic [31:1] below;
  logic        below_full;

  // Compare the low e bits of the random value with the amount
  assign below_full = compare3[M-1:0] < amount3;

  for (genvar e = 1; e < M; e++) begin : gen_below_low
    assign below_next[e] = compare3[e-1:0] < amount3[e-1:0];
  end

  assign below_next[M] = below_full;

  for (genvar e = M + 1; e < 32; e++) begin : gen_below_high
    assign below_next[e] = below_full && compare3[e-1:M] == '0;
  end

  always_ff @(posedge clk) begin
    below <= below_next;
  end

  // Add the compare to the shifted amount
  assign increment[0] = amount5;

  for (genvar e = 1; e < M; e++) begin : gen_low
    logic [M-e:0] value;

    always_ff @(posedge clk) begin
      value <= {1'b0, amount4[M-1:e]} + (M - e + 1)'(below[e]);
    end

    assign increment[e] = M'(value);
  end

  // Only the compare remains once the amount is shifted out
  logic [31:M] high_value;

  always_ff @(posedge clk) begin
    high_value <= below[31:M];
  end

  for (genvar e = M; e < 32; e++) begin : gen_high
    assign increment[e] = M'(high_value[e]);
  end

  logic unused_amount;

  assign unused_amount = amount4[0];

endmodule
