// APB4 slave
module aca_apb_slave
  import aca_pkg::*;
(
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [9:0]  apb_word_address,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_busy,
  input  logic        core_reset_n,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata
);

  logic acknowledge_sync;
  logic waiting;
  logic access;
  logic id_access;
  logic strobe_error;
  logic local_end;
  logic core_end;
  logic core_error;

  aca_sync u_acknowledge_sync (
    .clk      (apb_pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Decode the access phase
  assign access       = apb_psel && apb_penable && !apb_pready && !waiting;
  assign id_access    = (apb_word_address == 10'd0);
  assign strobe_error = apb_pwrite && (apb_pstrb != 4'b1111);
  assign local_end    = access && (id_access || strobe_error || core_busy);
  assign core_end     = waiting && (core_busy || acknowledge_sync);
  assign core_error   = core_busy || !core_reset_n;

  // Run the handshake
  // A new request waits for the acknowledge of the previous one to fall, so
  // an acknowledge left over from an abandoned access is never taken.
  // Only apb_pslverr samples core_reset_n, which asserts without a clock. It
  // has a whole cycle to settle before the master samples it, and either value
  // is a valid answer for a reset that arrives at the sampling edge.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      request     <= 1'b0;
      waiting     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= local_end || core_end;
      apb_pslverr <= (local_end && (strobe_error || (!id_access && core_busy))) || (core_end && core_error);
      if (core_end) begin
        request <= 1'b0;
        waiting <= 1'b0;
      end else if (access && !local_end && !acknowledge_sync) begin
        request <= 1'b1;
        waiting <= 1'b1;
      end
    end
  end

  // Hold the access while it crosses
  always_ff @(posedge apb_pclk) begin
    if (access) begin
      request_write   <= apb_pwrite;
      request_address <= apb_word_address;
      request_wdata   <= apb_pwdata;
    end
  end

  // Register the read data
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else if (local_end) begin
      apb_prdata <= (id_access && !apb_pwrite) ? BLOCK_ID : 32'd0;
    end else if (core_end) begin
      apb_prdata <= (core_busy || request_write) ? 32'd0 : acknowledge_rdata;
    end
  end

endmodule
