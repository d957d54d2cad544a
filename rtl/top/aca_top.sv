// Sunflower-ACA top level
module aca_top
  import aca_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     desc_valid,
  input  logic [KEY_BITS-1:0]      desc_key,
  input  logic [LENGTH_BITS-1:0]   desc_length,
  input  logic [CLASS_BITS-1:0]    desc_class,
  output logic                     est_valid,
  output logic [ESTIMATE_BITS-1:0] est_bytes,
  output logic [ESTIMATE_BITS-1:0] est_packets,
  output logic                     est_heavy,
  output logic                     m_axis_tvalid,
  input  logic                     m_axis_tready,
  output logic [63:0]              m_axis_tdata,
  output logic                     m_axis_tlast,
  output logic                     m_axis_tdest,
  input  logic                     apb_pclk,
  input  logic                     apb_presetn,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  input  logic [3:0]               apb_pstrb,
  input  logic [2:0]               apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,
  input  logic                     epoch_tick,
  input  logic                     scan_en,
  input  logic                     scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]               scan_out
);

  // Resets
  logic       frontend_rst_n;
  logic [3:0] tile_rst_n;
  logic       top_rst_n;
  logic       core_ready;
  logic       apb_rst_n;
  logic       apb_core_busy;
  logic       apb_core_rst_n;
  logic       core_apb_rst_n;

  // Register crossing
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] acknowledge_rdata;

  // Front end and tile buses
  logic                     frontend_est_valid;
  logic [ESTIMATE_BITS-1:0] frontend_est_bytes;
  logic [ESTIMATE_BITS-1:0] frontend_est_packets;
  logic                     frontend_est_heavy;
  logic [2:0]               upd_op;
  logic [LENGTH_BITS-1:0]   upd_length;
  logic [CLASS_BITS-1:0]    upd_class;
  logic [INDEX_BITS-1:0]    upd_index   [ROWS];
  logic [RANDOM_BITS-1:0]   upd_random  [ROWS];
  logic [ROWS-1:0]          ret_valid;
  logic [ESTIMATE_BITS-1:0] ret_bytes   [ROWS];
  logic [ESTIMATE_BITS-1:0] ret_packets [ROWS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROWS-1:0]          swp_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]              swp_data    [ROWS];
  logic [ROWS-1:0]          ecc_corrected;
  logic [ROWS-1:0]          ecc_uncorrectable;
  logic [3:0]               frontend_scan_out;
  logic [3:0]               tile_scan_out [ROWS];

  // Configuration, sweep and reports
  logic        cfg_valid;
  logic        cfg_write;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ready;
  logic [31:0] cfg_rdata;
  logic        sweep_valid;
  logic [7:0]  sweep_addr;
  logic        sweep_ready;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_last;
  logic        rpt_ready;

  // Epoch and export
  logic        epoch_enable;
  logic        epoch_now;
  logic        sweep_busy;
  logic [31:0] epoch_count;
  logic [31:0] export_epoch;
  logic        tick_missed;
  logic        operation_arrived;
  logic        beat_taken;

  aca_reset_control u_reset_control (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .scan_mode      (scan_mode),
    .frontend_rst_n (frontend_rst_n),
    .tile_rst_n     (tile_rst_n),
    .top_rst_n      (top_rst_n),
    .core_ready     (core_ready),
    .apb_rst_n      (apb_rst_n),
    .apb_core_busy  (apb_core_busy),
    .apb_core_rst_n (apb_core_rst_n),
    .core_apb_rst_n (core_apb_rst_n)
  );

  aca_apb_slave u_apb_slave (
    .apb_pclk          (apb_pclk),
    .apb_rst_n         (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_word_address  (apb_paddr[11:2]),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_busy         (apb_core_busy),
    .core_reset_n      (apb_core_rst_n),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata)
  );

  aca_core_registers u_core_registers (
    .core_clk          (core_clk),
    .top_rst_n         (top_rst_n),
    .core_ready        (core_ready),
    .core_apb_rst_n    (core_apb_rst_n),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ready         (cfg_ready),
    .cfg_rdata         (cfg_rdata),
    .epoch_enable      (epoch_enable),
    .epoch_now         (epoch_now),
    .sweep_busy        (sweep_busy),
    .sweep_address     (sweep_addr),
    .epoch_count       (epoch_count),
    .tick_missed       (tick_missed),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  aca_epoch_control u_epoch_control (
    .core_clk          (core_clk),
    .top_rst_n         (top_rst_n),
    .core_ready        (core_ready),
    .epoch_tick        (epoch_tick),
    .epoch_enable      (epoch_enable),
    .epoch_now         (epoch_now),
    .sweep_valid       (sweep_valid),
    .sweep_addr        (sweep_addr),
    .sweep_ready       (sweep_ready),
    .operation_arrived (operation_arrived),
    .beat_taken        (beat_taken),
    .sweep_busy        (sweep_busy),
    .epoch_count       (epoch_count),
    .export_epoch      (export_epoch),
    .tick_missed       (tick_missed)
  );

  // Take the tile beats in lockstep
  aca_export u_export (
    .core_clk          (core_clk),
    .top_rst_n         (top_rst_n),
    .scan_en           (scan_en),
    .swp_valid         (swp_valid[0]),
    .swp_data          ({swp_data[3], swp_data[2], swp_data[1], swp_data[0]}),
    .export_epoch      (export_epoch),
    .operation_arrived (operation_arrived),
    .beat_taken        (beat_taken),
    .rpt_valid         (rpt_valid),
    .rpt_data          (rpt_data),
    .rpt_last          (rpt_last),
    .rpt_ready         (rpt_ready),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tdest      (m_axis_tdest)
  );

  // Retime the estimate return at the pins
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      est_valid <= 1'b0;
      est_heavy <= 1'b0;
    end else begin
      est_valid <= frontend_est_valid;
      est_heavy <= frontend_est_heavy;
    end
  end

  always_ff @(posedge core_clk) begin
    est_bytes   <= frontend_est_bytes;
    est_packets <= frontend_est_packets;
  end

  aca_frontend u_frontend (
    .core_clk          (core_clk),
    .core_rst_n        (frontend_rst_n),
    .desc_valid        (desc_valid),
    .desc_key          (desc_key),
    .desc_length       (desc_length),
    .desc_class        (desc_class),
    .est_valid         (frontend_est_valid),
    .est_bytes         (frontend_est_bytes),
    .est_packets       (frontend_est_packets),
    .est_heavy         (frontend_est_heavy),
    .upd_op            (upd_op),
    .upd_length        (upd_length),
    .upd_class         (upd_class),
    .row0_upd_index    (upd_index[0]),
    .row0_upd_random   (upd_random[0]),
    .row1_upd_index    (upd_index[1]),
    .row1_upd_random   (upd_random[1]),
    .row2_upd_index    (upd_index[2]),
    .row2_upd_random   (upd_random[2]),
    .row3_upd_index    (upd_index[3]),
    .row3_upd_random   (upd_random[3]),
    .row0_ret_valid    (ret_valid[0]),
    .row0_ret_bytes    (ret_bytes[0]),
    .row0_ret_packets  (ret_packets[0]),
    .row1_ret_valid    (ret_valid[1]),
    .row1_ret_bytes    (ret_bytes[1]),
    .row1_ret_packets  (ret_packets[1]),
    .row2_ret_valid    (ret_valid[2]),
    .row2_ret_bytes    (ret_bytes[2]),
    .row2_ret_packets  (ret_packets[2]),
    .row3_ret_valid    (ret_valid[3]),
    .row3_ret_bytes    (ret_bytes[3]),
    .row3_ret_packets  (ret_packets[3]),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ready         (cfg_ready),
    .cfg_rdata         (cfg_rdata),
    .sweep_valid       (sweep_valid),
    .sweep_addr        (sweep_addr),
    .sweep_ready       (sweep_ready),
    .rpt_valid         (rpt_valid),
    .rpt_data          (rpt_data),
    .rpt_last          (rpt_last),
    .rpt_ready         (rpt_ready),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (frontend_scan_out)
  );

  aca_tile u_tile0 (
    .core_clk          (core_clk),
    .core_rst_n        (tile_rst_n[0]),
    .upd_op            (upd_op),
    .upd_index         (upd_index[0]),
    .upd_length        (upd_length),
    .upd_class         (upd_class),
    .upd_random        (upd_random[0]),
    .ret_valid         (ret_valid[0]),
    .ret_bytes         (ret_bytes[0]),
    .ret_packets       (ret_packets[0]),
    .swp_valid         (swp_valid[0]),
    .swp_data          (swp_data[0]),
    .ecc_corrected     (ecc_corrected[0]),
    .ecc_uncorrectable (ecc_uncorrectable[0]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (frontend_scan_out),
    .scan_out          (tile_scan_out[0])
  );

  aca_tile u_tile1 (
    .core_clk          (core_clk),
    .core_rst_n        (tile_rst_n[1]),
    .upd_op            (upd_op),
    .upd_index         (upd_index[1]),
    .upd_length        (upd_length),
    .upd_class         (upd_class),
    .upd_random        (upd_random[1]),
    .ret_valid         (ret_valid[1]),
    .ret_bytes         (ret_bytes[1]),
    .ret_packets       (ret_packets[1]),
    .swp_valid         (swp_valid[1]),
    .swp_data          (swp_data[1]),
    .ecc_corrected     (ecc_corrected[1]),
    .ecc_uncorrectable (ecc_uncorrectable[1]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (tile_scan_out[0]),
    .scan_out          (tile_scan_out[1])
  );

  aca_tile u_tile2 (
    .core_clk          (core_clk),
    .core_rst_n        (tile_rst_n[2]),
    .upd_op            (upd_op),
    .upd_index         (upd_index[2]),
    .upd_length        (upd_length),
    .upd_class         (upd_class),
    .upd_random        (upd_random[2]),
    .ret_valid         (ret_valid[2]),
    .ret_bytes         (ret_bytes[2]),
    .ret_packets       (ret_packets[2]),
    .swp_valid         (swp_valid[2]),
    .swp_data          (swp_data[2]),
    .ecc_corrected     (ecc_corrected[2]),
    .ecc_uncorrectable (ecc_uncorrectable[2]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (tile_scan_out[1]),
    .scan_out          (tile_scan_out[2])
  );

  aca_tile u_tile3 (
    .core_clk          (core_clk),
    .core_rst_n        (tile_rst_n[3]),
    .upd_op            (upd_op),
    .upd_index         (upd_index[3]),
    .upd_length        (upd_length),
    .upd_class         (upd_class),
    .upd_random        (upd_random[3]),
    .ret_valid         (ret_valid[3]),
    .ret_bytes         (ret_bytes[3]),
    .ret_packets       (ret_packets[3]),
    .swp_valid         (swp_valid[3]),
    .swp_data          (swp_data[3]),
    .ecc_corrected     (ecc_corrected[3]),
    .ecc_uncorrectable (ecc_uncorrectable[3]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (tile_scan_out[2]),
    .scan_out          (tile_scan_out[3])
  );

  // Close the scan chains
  // The flow stitches the top's own flip-flops between the last tile and the
  // core chain outputs, and builds the APB chain on scan_in[4].
  assign scan_out = {1'b0, tile_scan_out[3]};

endmodule
