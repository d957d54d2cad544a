// Estimate normalization
module aca_normalize
  import aca_pkg::*;
(
  input  logic [EXPONENT_BITS-1:0] exponent,
  input  logic [MANTISSA_BITS-1:0] mantissa,
  output logic [ESTIMATE_BITS-1:0] estimate
);

  logic [3:0]               leading;
  logic [EXPONENT_BITS-1:0] shift;

  // Count leading zeros of a nonzero mantissa
  always_comb begin
    leading = 4'(MANTISSA_BITS - 1);
    for (int bit_index = 0; bit_index < MANTISSA_BITS; bit_index++) begin
      if (mantissa[bit_index]) begin
        leading = 4'(MANTISSA_BITS - 1 - bit_index);
      end
    end
  end

  // Shift no further than the exponent allows
  assign shift = (exponent < EXPONENT_BITS'(leading)) ? exponent : EXPONENT_BITS'(leading);

  // A zero mantissa always normalizes to zero
  always_comb begin
    if (mantissa == '0) begin
      estimate = '0;
    end else begin
      estimate = {exponent - shift, mantissa << shift};
    end
  end

endmodule
