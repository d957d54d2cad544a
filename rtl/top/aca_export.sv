// Export buffer and stream
module aca_export
  import aca_pkg::*;
(
  input  logic        core_clk,
  input  logic        top_rst_n,
  input  logic        scan_en,
  input  logic        swp_valid,
  input  logic [63:0] swp_data,
  input  logic [31:0] export_epoch,
  output logic        operation_arrived,
  output logic        beat_taken,
  input  logic        rpt_valid,
  input  logic [63:0] rpt_data,
  input  logic        rpt_last,
  output logic        rpt_ready,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tdest
);

  localparam int OPERATION_BEATS = 16;
  localparam int BUFFER_BEATS    = 3 * OPERATION_BEATS;

  localparam logic [5:0] POINTER_LAST = 6'(BUFFER_BEATS - 1);

  logic        capture_valid;
  logic [63:0] capture_data;
  logic [3:0]  write_beat;
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [5:0]  occupancy;
  logic [63:0] entry_data [BUFFER_BEATS];
  logic [63:0] buffer_data;

  logic        in_packet;
  logic        report_packet;
  logic [3:0]  data_beat;
  logic [7:0]  header_word;
  logic        sweep_pending;
  logic        send_header;
  logic        send_data;
  logic        send_report;
  logic        stream_valid;
  logic [63:0] stream_data;
  logic        stream_last;
  logic        stream_take;
  logic        data_take;

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_dest;
  logic        output_free;

  // Capture the tile beats
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= swp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    capture_data <= swp_data;
  end

  // Advance the write side
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      write_beat    <= '0;
      write_pointer <= '0;
    end else if (capture_valid) begin
      write_beat    <= write_beat + 1'b1;
      write_pointer <= (write_pointer == POINTER_LAST) ? 6'd0 : write_pointer + 1'b1;
    end
  end

  assign operation_arrived = capture_valid && (write_beat == 4'd15);

  // Store each beat behind its own clock gate
  for (genvar entry = 0; entry < BUFFER_BEATS; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] beat;

    aca_clock_gate u_clock_gate (
      .clk       (core_clk),
      .enable    (capture_valid && (write_pointer == 6'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= capture_data;
    end

    assign entry_data[entry] = beat;
  end

  assign buffer_data = entry_data[read_pointer];

  // Choose the next beat
  // At a packet boundary a sweep packet starts as soon as the first beat of
  // its operation is in the buffer, and a report only when none is.
  assign sweep_pending = (occupancy != 6'd0);
  assign send_header   = !in_packet && sweep_pending;
  assign send_data     = in_packet && !report_packet;
  assign send_report   = in_packet ? report_packet : !sweep_pending;
  assign stream_valid  = send_header || (send_data && sweep_pending) || (send_report && rpt_valid);
  assign stream_take   = stream_valid && !skid_valid;
  assign data_take     = stream_take && send_data;
  assign rpt_ready     = send_report && !skid_valid;

  always_comb begin
    if (send_report) begin
      stream_data = rpt_data;
      stream_last = rpt_last;
    end else if (send_header) begin
      stream_data = {export_epoch, 24'd0, header_word};
      stream_last = 1'b0;
    end else begin
      stream_data = buffer_data;
      stream_last = (data_beat == 4'd15);
    end
  end

  // Track the packet
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      in_packet     <= 1'b0;
      report_packet <= 1'b0;
      data_beat     <= '0;
      header_word   <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
      beat_taken    <= 1'b0;
    end else begin
      beat_taken <= data_take;
      occupancy  <= occupancy + 6'(capture_valid) - 6'(data_take);
      if (stream_take) begin
        in_packet     <= !stream_last;
        report_packet <= send_report;
      end
      if (data_take) begin
        data_beat    <= data_beat + 1'b1;
        read_pointer <= (read_pointer == POINTER_LAST) ? 6'd0 : read_pointer + 1'b1;
      end
      if (data_take && stream_last) begin
        header_word <= header_word + 1'b1;
      end
    end
  end

  // Hold a beat while the stream stalls
  assign output_free = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= skid_valid || stream_take;
      skid_valid    <= 1'b0;
    end else if (stream_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (output_free && skid_valid) begin
      m_axis_tdata <= skid_data;
    end else if (output_free && stream_take) begin
      m_axis_tdata <= stream_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tdest <= 1'b0;
    end else if (output_free && skid_valid) begin
      m_axis_tlast <= skid_last;
      m_axis_tdest <= skid_dest;
    end else if (output_free && stream_take) begin
      m_axis_tlast <= stream_last;
      m_axis_tdest <= send_report;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!output_free && stream_take) begin
      skid_data <= stream_data;
      skid_last <= stream_last;
      skid_dest <= send_report;
    end
  end

endmodule
