// Reset control
module aca_reset_control
  import aca_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       apb_pclk,
  input  logic       apb_presetn,
  input  logic       scan_mode,
  output logic       frontend_rst_n,
  output logic [3:0] tile_rst_n,
  output logic       top_rst_n,
  output logic       core_ready,
  output logic       apb_rst_n,
  output logic       apb_core_busy,
  output logic       apb_core_rst_n,
  output logic       core_apb_rst_n
);

  localparam int CLEAR_COUNT_BITS = $clog2(CLEAR_CYCLES);
  localparam logic [CLEAR_COUNT_BITS-1:0] CLEAR_LAST = CLEAR_COUNT_BITS'(CLEAR_CYCLES - 1);

  logic                        core_sync_rst_n;
  logic                        core_reset_stage;
  logic                        top_reset_stage;
  logic [CLEAR_COUNT_BITS-1:0] clear_count;
  logic                        apb_core_ready;

  // Synchronize both resets
  aca_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_sync_rst_n)
  );

  aca_reset_sync u_apb_reset_sync (
    .clk         (apb_pclk),
    .async_rst_n (apb_presetn),
    .scan_mode   (scan_mode),
    .sync_rst_n  (apb_rst_n)
  );

  // Report the core reset to the APB side at once
  // The core state below reaches the APB side two edges after the core has
  // seen the reset, which can be an edge later than an acknowledge raised just
  // before it. This copy asserts without a clock so that the slave can still
  // turn such an acknowledge into an error.
  aca_reset_sync u_core_reset_apb_sync (
    .clk         (apb_pclk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (apb_core_rst_n)
  );

  // Distribute the core reset
  // Each partition registers its reset once more at its input, so the top's
  // own logic takes a third stage to see the reset on the same edge.
  always_ff @(posedge core_clk) begin
    core_reset_stage <= core_sync_rst_n;
    frontend_rst_n   <= core_reset_stage;
    tile_rst_n       <= {4{core_reset_stage}};
    top_reset_stage  <= core_reset_stage;
    top_rst_n        <= top_reset_stage;
  end

  // Count the post-reset clear
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      clear_count <= '0;
      core_ready  <= 1'b0;
    end else if (!core_ready) begin
      clear_count <= clear_count + 1'b1;
      core_ready  <= (clear_count == CLEAR_LAST);
    end
  end

  // Pass the core state to the APB side
  aca_sync u_core_ready_sync (
    .clk      (apb_pclk),
    .data_in  (core_ready),
    .data_out (apb_core_ready)
  );

  assign apb_core_busy = !apb_core_ready;

  // Pass the APB reset to the core side of the crossing
  aca_sync u_apb_reset_core_sync (
    .clk      (core_clk),
    .data_in  (apb_rst_n),
    .data_out (core_apb_rst_n)
  );

endmodule
