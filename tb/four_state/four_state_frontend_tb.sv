// Four-state reset bench of aca_frontend
`timescale 1ps/1ps

module four_state_frontend_tb;

  localparam time CORE_HALF = 400;

  localparam int RESET_EDGES = 64;

  int cycles = 300;

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;

  wire        est_valid;
  wire [18:0] est_bytes;
  wire [18:0] est_packets;
  wire        est_heavy;
  wire [2:0]  upd_op;
  wire [13:0] upd_length;
  wire [3:0]  upd_class;
  wire [10:0] row0_upd_index;
  wire [31:0] row0_upd_random;
  wire [10:0] row1_upd_index;
  wire [31:0] row1_upd_random;
  wire [10:0] row2_upd_index;
  wire [31:0] row2_upd_random;
  wire [10:0] row3_upd_index;
  wire [31:0] row3_upd_random;
  wire        cfg_ready;
  wire [31:0] cfg_rdata;
  wire        sweep_ready;
  wire        rpt_valid;
  wire [63:0] rpt_data;
  wire        rpt_last;
  wire [3:0]  scan_out;

  // Hold every input idle, with the report stream free as the top leaves it
  aca_frontend dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .desc_valid       (1'b0),
    .desc_key         (104'd0),
    .desc_length      (14'd0),
    .desc_class       (4'd0),
    .est_valid        (est_valid),
    .est_bytes        (est_bytes),
    .est_packets      (est_packets),
    .est_heavy        (est_heavy),
    .upd_op           (upd_op),
    .upd_length       (upd_length),
    .upd_class        (upd_class),
    .row0_upd_index   (row0_upd_index),
    .row0_upd_random  (row0_upd_random),
    .row1_upd_index   (row1_upd_index),
    .row1_upd_random  (row1_upd_random),
    .row2_upd_index   (row2_upd_index),
    .row2_upd_random  (row2_upd_random),
    .row3_upd_index   (row3_upd_index),
    .row3_upd_random  (row3_upd_random),
    .row0_ret_valid   (1'b0),
    .row0_ret_bytes   (19'd0),
    .row0_ret_packets (19'd0),
    .row1_ret_valid   (1'b0),
    .row1_ret_bytes   (19'd0),
    .row1_ret_packets (19'd0),
    .row2_ret_valid   (1'b0),
    .row2_ret_bytes   (19'd0),
    .row2_ret_packets (19'd0),
    .row3_ret_valid   (1'b0),
    .row3_ret_bytes   (19'd0),
    .row3_ret_packets (19'd0),
    .cfg_valid        (1'b0),
    .cfg_write        (1'b0),
    .cfg_addr         (10'd0),
    .cfg_wdata        (32'd0),
    .cfg_ready        (cfg_ready),
    .cfg_rdata        (cfg_rdata),
    .sweep_valid      (1'b0),
    .sweep_addr       (8'd0),
    .sweep_ready      (sweep_ready),
    .rpt_valid        (rpt_valid),
    .rpt_data         (rpt_data),
    .rpt_last         (rpt_last),
    .rpt_ready        (1'b1),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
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
      $write("four_state: sample core %0d est_valid=%b est_heavy=%b upd_op=%b cfg_ready=%b sweep_ready=%b rpt_valid=%b rpt_last=%b",
             core_edge, est_valid, est_heavy, upd_op, cfg_ready, sweep_ready, rpt_valid, rpt_last);
      $write(" est_bytes=%b est_packets=%b upd_length=%b upd_class=%b cfg_rdata=%b rpt_data=%b scan_out=%b",
             est_bytes, est_packets, upd_length, upd_class, cfg_rdata, rpt_data, scan_out);
      $display(" row0_upd_index=%b row0_upd_random=%b row1_upd_index=%b row1_upd_random=%b row2_upd_index=%b row2_upd_random=%b row3_upd_index=%b row3_upd_random=%b",
               row0_upd_index, row0_upd_random, row1_upd_index, row1_upd_random, row2_upd_index, row2_upd_random, row3_upd_index, row3_upd_random);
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
