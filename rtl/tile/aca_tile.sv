// Sketch row tile
module aca_tile
  import aca_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic [2:0]               upd_op,
  input  logic [INDEX_BITS-1:0]    upd_index,
  input  logic [LENGTH_BITS-1:0]   upd_length,
  input  logic [CLASS_BITS-1:0]    upd_class,
  input  logic [RANDOM_BITS-1:0]   upd_random,
  output logic                     ret_valid,
  output logic [ESTIMATE_BITS-1:0] ret_bytes,
  output logic [ESTIMATE_BITS-1:0] ret_packets,
  output logic                     swp_valid,
  output logic [15:0]              swp_data,
  output logic                     ecc_corrected,
  output logic                     ecc_uncorrectable,
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  localparam int B = BUCKETS_PER_WORD;

  // Register the reset once more
  logic reset_n;
  logic reset;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  assign reset = !reset_n;

  // Clear both deep halves after reset
  logic       clearing;
  logic [6:0] clear_address;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == 7'(CLEAR_CYCLES - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  // Reduce the bucket select modulo the word size
  logic [2:0] bucket_in;

  assign bucket_in = (int'(upd_index[2:0]) >= B) ? 3'(int'(upd_index[2:0]) - B) : upd_index[2:0];

  // Register the operation, idle while clearing
  // The code is decoded after the register, because the port budget leaves
  // the input side of the tile little more than a buffer.
  logic [2:0]             op3;
  logic                   update3;
  logic                   sweep3;
  logic                   inject3;
  logic [7:0]             address3;
  logic [2:0]             bucket3;
  logic [LENGTH_BITS-1:0] length3;
  logic [RANDOM_BITS-1:0] random3;

  always_ff @(posedge core_clk) begin
    if (reset || clearing) begin
      op3 <= OP_IDLE;
    end else begin
      op3 <= upd_op;
    end
  end

  assign update3 = op3 == OP_UPDATE;
  assign sweep3  = op3 == OP_SWEEP;
  assign inject3 = op3 == OP_INJECT;

  always_ff @(posedge core_clk) begin
    address3 <= upd_index[INDEX_BITS-1:3];
    bucket3  <= bucket_in;
    length3  <= upd_length;
    random3  <= upd_random;
  end

  // Pipeline the operation to stage 7
  logic                   access3;
  logic [7:4]             access;
  logic [6:4]             update;
  logic [6:4]             sweep;
  logic [7:4]             inject;
  logic                   update7;
  logic [7:0]             address [4:7];
  logic [2:0]             bucket [4:6];
  logic [LENGTH_BITS-1:0] length [4:7];

  assign access3 = update3 || sweep3 || inject3;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      access  <= '0;
      update  <= '0;
      sweep   <= '0;
      inject  <= '0;
      update7 <= 1'b0;
    end else begin
      access  <= {access[6:4], access3};
      update  <= {update[5:4], update3};
      sweep   <= {sweep[5:4], sweep3};
      inject  <= {inject[6:4], inject3};
      update7 <= update[6];
    end
  end

  always_ff @(posedge core_clk) begin
    address[4] <= address3;
    bucket[4]  <= bucket3;
    length[4]  <= length3;
    for (int stage = 5; stage <= 7; stage++) begin
      address[stage] <= address[stage-1];
      length[stage]  <= length[stage-1];
    end
    for (int stage = 5; stage <= 6; stage++) begin
      bucket[stage] <= bucket[stage-1];
    end
  end

  // Compare against the four operations ahead while the address is fresh
  logic [4:1] ahead4;
  logic [4:1] ahead5;
  logic       same_word6;

  always_ff @(posedge core_clk) begin
    for (int distance = 1; distance <= 4; distance++) begin
      ahead4[distance] <= access3 && access[3+distance] && address3 == address[3+distance];
    end
    ahead5     <= ahead4;
    same_word6 <= ahead5[1];
  end

  // Write port, shared by both banks
  logic [1:0]           read_enable;
  logic [1:0]           write_enable;
  logic [6:0]           write_address;
  logic [WORD_BITS-1:0] write_flip;

  assign read_enable[0] = access3 && !address3[7];
  assign read_enable[1] = access3 && address3[7];

  assign write_enable[0] = (reset_n && clearing) || (access[7] && !address[7][7]);
  assign write_enable[1] = (reset_n && clearing) || (access[7] && address[7][7]);
  assign write_address   = clearing ? clear_address : address[7][6:0];

  // Invert the two injected bits, or one when the numbers are equal
  always_comb begin
    write_flip = '0;
    if (inject[7]) begin
      write_flip[length[7][6:0]]  = 1'b1;
      write_flip[length[7][13:7]] = 1'b1;
    end
  end

  // Byte and packet banks
  logic [DATA_BITS-1:0]     byte_base;
  logic [DATA_BITS-1:0]     packet_base;
  logic [EXPONENT_BITS-1:0] byte_exponent;
  logic [EXPONENT_BITS-1:0] packet_exponent;
  logic [MANTISSA_BITS-1:0] byte_mantissa;
  logic [MANTISSA_BITS-1:0] packet_mantissa;
  logic                     byte_single;
  logic                     byte_double;
  logic                     packet_single;
  logic                     packet_double;

  aca_bank #(
    .PACKETS (1'b0)
  ) u_byte_bank (
    .clk             (core_clk),
    .read_enable     (read_enable),
    .read_address    (address3[6:0]),
    .amount3         (length3),
    .random3         (random3),
    .read_half4      (address[4][7]),
    .amount4         (length[4]),
    .amount5         (length[5]),
    .amount6         (length[6]),
    .read_valid5     (access[5]),
    .forward5        (ahead5[4:2]),
    .same_word5      (ahead5[1]),
    .bucket5         (bucket[5]),
    .same_word6      (same_word6),
    .update6         (update[6]),
    .sweep6          (sweep[6]),
    .bucket6         (bucket[6]),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_clear     (clearing),
    .write_flip      (write_flip),
    .base_word       (byte_base),
    .result_exponent (byte_exponent),
    .result_mantissa (byte_mantissa),
    .sram_single     (byte_single),
    .sram_double     (byte_double)
  );

  aca_bank #(
    .PACKETS (1'b1)
  ) u_packet_bank (
    .clk             (core_clk),
    .read_enable     (read_enable),
    .read_address    (address3[6:0]),
    .amount3         (LENGTH_BITS'(1)),
    .random3         (random3),
    .read_half4      (address[4][7]),
    .amount4         (LENGTH_BITS'(1)),
    .amount5         (LENGTH_BITS'(1)),
    .amount6         (LENGTH_BITS'(1)),
    .read_valid5     (access[5]),
    .forward5        (ahead5[4:2]),
    .same_word5      (ahead5[1]),
    .bucket5         (bucket[5]),
    .same_word6      (same_word6),
    .update6         (update[6]),
    .sweep6          (sweep[6]),
    .bucket6         (bucket[6]),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_clear     (clearing),
    .write_flip      (write_flip),
    .base_word       (packet_base),
    .result_exponent (packet_exponent),
    .result_mantissa (packet_mantissa),
    .sram_single     (packet_single),
    .sram_double     (packet_double)
  );

  // Report errors of SRAM words that the loop did not replace
  always_ff @(posedge core_clk) begin
    if (reset) begin
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected     <= !same_word6 && (byte_single || packet_single);
      ecc_uncorrectable <= !same_word6 && (byte_double || packet_double);
    end
  end

  // Normalize and return the estimates of an update
  logic [ESTIMATE_BITS-1:0] byte_estimate;
  logic [ESTIMATE_BITS-1:0] packet_estimate;

  aca_normalize u_byte_normalize (
    .exponent (byte_exponent),
    .mantissa (byte_mantissa),
    .estimate (byte_estimate)
  );

  aca_normalize u_packet_normalize (
    .exponent (packet_exponent),
    .mantissa (packet_mantissa),
    .estimate (packet_estimate)
  );

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= update7;
    end
  end

  always_ff @(posedge core_clk) begin
    ret_bytes   <= byte_estimate;
    ret_packets <= packet_estimate;
  end

  // Buffer and send swept words
  aca_sweep_buffer u_sweep_buffer (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .load        (sweep[6]),
    .byte_word   (byte_base),
    .packet_word (packet_base),
    .swp_valid   (swp_valid),
    .swp_data    (swp_data)
  );

  // Scan chains are stitched in the physical flow
  assign scan_out = '0;

  logic unused_inputs;

  assign unused_inputs = ^{upd_class, scan_mode, scan_in};

endmodule
