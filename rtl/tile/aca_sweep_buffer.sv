// Sweep buffer and sweep data sender
module aca_sweep_buffer
  import aca_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic [DATA_BITS-1:0] byte_word,
  input  logic [DATA_BITS-1:0] packet_word,
  output logic                 swp_valid,
  output logic [15:0]          swp_data
);

  logic [1:0]           full;
  logic                 load_entry;
  logic                 send_entry;
  logic [3:0]           beat;
  logic [1:0]           entry_clock;
  logic [DATA_BITS-1:0] byte_entry [2];
  logic [DATA_BITS-1:0] packet_entry [2];

  // Load an entry on its own gated clock
  for (genvar i = 0; i < 2; i++) begin : gen_entry
    aca_clock_gate u_gate (
      .clk       (clk),
      .enable    (load && load_entry == 1'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[i])
    );

    logic [DATA_BITS-1:0] byte_stored;
    logic [DATA_BITS-1:0] packet_stored;

    always_ff @(posedge entry_clock[i]) begin
      byte_stored   <= byte_word;
      packet_stored <= packet_word;
    end

    assign byte_entry[i]   = byte_stored;
    assign packet_entry[i] = packet_stored;
  end

  // Track the filled entries and the beat being sent
  always_ff @(posedge clk) begin
    if (reset) begin
      full       <= '0;
      load_entry <= 1'b0;
      send_entry <= 1'b0;
      beat       <= '0;
    end else begin
      if (load) begin
        full[load_entry] <= 1'b1;
        load_entry       <= !load_entry;
      end
      if (full[send_entry]) begin
        beat <= beat + 1'b1;
        if (beat == 4'd15) begin
          full[send_entry] <= 1'b0;
          send_entry       <= !send_entry;
        end
      end
    end
  end

  // Select the beat in export form
  logic [WORD_BITS-1:0] export_word;

  assign export_word = WORD_BITS'(beat[3] ? packet_entry[send_entry] : byte_entry[send_entry]);

  always_ff @(posedge clk) begin
    if (reset) begin
      swp_valid <= 1'b0;
    end else begin
      swp_valid <= full[send_entry];
    end
  end

  always_ff @(posedge clk) begin
    swp_data <= export_word[16*beat[2:0]+:16];
  end

  // The front end keeps at most two sweep operations outstanding
  // The check starts at the first reset, because a gate-level front end drives random operations before it
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(load && full[load_entry]));
    end
  end
`endif

endmodule
