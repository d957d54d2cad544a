// SEC-DED decoder, syndrome and correction stages
module aca_ecc_decode
  import aca_pkg::*;
(
  input  logic                 clk,
  input  logic [CODE_BITS-1:0] code_in,
  output logic [DATA_BITS-1:0] data_out,
  output logic                 single_error,
  output logic                 double_error
);

  logic [CODE_BITS-1:0]  fresh_code;
  logic [DATA_BITS-1:0]  stored_data;
  logic [CHECK_BITS-1:0] syndrome;
  logic                  parity;
  logic [DATA_BITS-1:0]  flip;

  // Recompute the check bits of the word as read
  aca_ecc_encode u_check (
    .data (code_in[DATA_BITS-1:0]),
    .code (fresh_code)
  );

  // Register data, syndrome and parity
  always_ff @(posedge clk) begin
    stored_data <= code_in[DATA_BITS-1:0];
    syndrome    <= fresh_code[DATA_BITS+:CHECK_BITS] ^ code_in[DATA_BITS+:CHECK_BITS];
    parity      <= ^code_in;
  end

  // Invert the data bit that the syndrome points at
  always_comb begin
    int index;
    index = 0;
    flip  = '0;
    for (int position = 3; position < 2 ** CHECK_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (index < DATA_BITS) begin
          flip[index] = parity && (syndrome == position[CHECK_BITS-1:0]);
        end
        index = index + 1;
      end
    end
  end

  assign data_out     = stored_data ^ flip;
  assign single_error = parity;
  assign double_error = !parity && (syndrome != '0);


  logic unused_code;

  assign unused_code = ^{fresh_code[CODE_BITS-1], fresh_code[DATA_BITS-1:0]};

endmodule
