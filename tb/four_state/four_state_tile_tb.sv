// Four-state reset bench of aca_tile
`timescale 1ps/1ps

module four_state_tile_tb;

  localparam time CORE_HALF = 400;

  localparam int RESET_EDGES = 64;

  int cycles = 300;

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;

  wire        ret_valid;
  wire [18:0] ret_bytes;
  wire [18:0] ret_packets;
  wire        swp_valid;
  wire [15:0] swp_data;
  wire        ecc_corrected;
  wire        ecc_uncorrectable;
  wire [3:0]  scan_out;

  // Hold every input idle
  aca_tile dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .upd_op            (3'd0),
    .upd_index         (11'd0),
    .upd_length        (14'd0),
    .upd_class         (4'd0),
    .upd_random        (32'd0),
    .ret_valid         (ret_valid),
    .ret_bytes         (ret_bytes),
    .ret_packets       (ret_packets),
    .swp_valid         (swp_valid),
    .swp_data          (swp_data),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out)
  );

  always #CORE_HALF core_clk = !core_clk;

  // Release the registered reset between edges
  initial begin
    repeat (RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  // Count edges from the first one that samples the reset high
  int core_edge    = 0;
  int core_release = -1;

  always @(posedge core_clk) begin
    core_edge++;
    if (core_rst_n && core_release < 0) begin
      core_release = core_edge;
      $display("four_state: release core %0d", core_edge);
    end
    if (core_release >= 0 && core_edge > core_release && (core_edge - core_release) % 100 == 0) begin
      $display("four_state: progress core %0d", core_edge - core_release);
    end
  end

  // Sample the outputs half a cycle after each edge, and stop after the requested cycles
  always @(negedge core_clk) begin
    if (core_edge > 0) begin
      $display("four_state: sample core %0d ret_valid=%b swp_valid=%b ecc_corrected=%b ecc_uncorrectable=%b ret_bytes=%b ret_packets=%b swp_data=%b scan_out=%b",
               core_edge, ret_valid, swp_valid, ecc_corrected, ecc_uncorrectable, ret_bytes, ret_packets, swp_data, scan_out);
    end
    if (core_release >= 0 && core_edge - core_release >= cycles) begin
      $display("four_state: done");
      $finish(0);
    end
  end

  // Give up well after the expected end
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    #((RESET_EDGES + cycles + 100) * 2 * CORE_HALF);
    $display("four_state: timeout");
    $finish(0);
  end

endmodule
