// Epoch and sweep control
module aca_epoch_control
  import aca_pkg::*;
(
  input  logic        core_clk,
  input  logic        top_rst_n,
  input  logic        core_ready,
  input  logic        epoch_tick,
  input  logic        epoch_enable,
  input  logic        epoch_now,
  output logic        sweep_valid,
  output logic [7:0]  sweep_addr,
  input  logic        sweep_ready,
  input  logic        operation_arrived,
  input  logic        beat_taken,
  output logic        sweep_busy,
  output logic [31:0] epoch_count,
  output logic [31:0] export_epoch,
  output logic        tick_missed
);

  // Sweep operations a tile buffers, and beats the export buffer holds
  localparam int TILE_OPERATIONS = 2;
  localparam int OPERATION_BEATS = 16;
  localparam int EXPORT_BEATS    = 3 * OPERATION_BEATS;

  localparam logic [1:0] OUTSTANDING_LIMIT = 2'(TILE_OPERATIONS);
  localparam logic [5:0] RESERVED_LIMIT    = 6'(EXPORT_BEATS - OPERATION_BEATS);

  logic       tick_pin;
  logic       tick_stage;
  logic       end_request;
  logic       start;
  logic       accept;
  logic [8:0] word_address;
  logic [8:0] word_next;
  logic [1:0] outstanding;
  logic [1:0] outstanding_next;
  logic [5:0] reserved;
  logic [5:0] reserved_next;

  // Retime the tick from its pin
  always_ff @(posedge core_clk) begin
    tick_pin <= epoch_tick;
  end

  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      tick_stage <= 1'b0;
    end else begin
      tick_stage <= tick_pin;
    end
  end

  // Decide the epoch end
  assign end_request = core_ready && ((tick_stage && epoch_enable) || epoch_now);
  assign start       = end_request && !sweep_busy;

  // Track operations in flight
  // Outstanding operations still owe beats from the tiles. Reserved beats
  // count every beat promised to the export buffer, until it leaves it.
  assign accept           = sweep_valid && sweep_ready;
  assign word_next        = word_address + 9'(accept);
  assign outstanding_next = outstanding + 2'(accept) - 2'(operation_arrived);
  assign reserved_next    = reserved + (accept ? 6'(OPERATION_BEATS) : 6'd0) - 6'(beat_taken);

  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      outstanding <= '0;
      reserved    <= '0;
      sweep_valid <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      reserved    <= reserved_next;
      sweep_valid <= sweep_busy && !word_next[8] && (outstanding_next < OUTSTANDING_LIMIT) && (reserved_next <= RESERVED_LIMIT);
    end
  end

  // Sequence the sweep
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      tick_missed  <= 1'b0;
      sweep_busy   <= 1'b0;
      word_address <= '0;
      epoch_count  <= '0;
      export_epoch <= '0;
    end else begin
      tick_missed <= end_request && sweep_busy;
      if (start) begin
        sweep_busy   <= 1'b1;
        word_address <= '0;
        epoch_count  <= epoch_count + 1'b1;
        export_epoch <= epoch_count;
      end else begin
        word_address <= word_next;
        if (word_address[8] && (reserved == 6'd0)) begin
          sweep_busy <= 1'b0;
        end
      end
    end
  end

  assign sweep_addr = word_address[7:0];

endmodule
