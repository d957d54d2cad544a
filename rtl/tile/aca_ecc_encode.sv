// SEC-DED encoder
module aca_ecc_encode
  import aca_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [CODE_BITS-1:0] code
);

  logic [CHECK_BITS-1:0] checks;

  // Accumulate each data bit into the check bits of its Hamming position
  always_comb begin
    int index;
    index  = 0;
    checks = '0;
    for (int position = 3; position < 2 ** CHECK_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (index < DATA_BITS) begin
          checks = checks ^ ({CHECK_BITS{data[index]}} & position[CHECK_BITS-1:0]);
        end
        index = index + 1;
      end
    end
  end

  // Append overall parity
  assign code = {^{data, checks}, checks, data};

endmodule
