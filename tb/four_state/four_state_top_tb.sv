// Four-state reset bench of aca_top
`timescale 1ps/1ps

module four_state_top_tb;

  localparam time CORE_HALF = 400;
  localparam time APB_HALF  = 5000;

  // Start the APB clock off the core grid, because the clocks are asynchronous
  localparam time APB_PHASE = 2300;

  localparam int CORE_RESET_EDGES = 64;
  localparam int APB_RESET_EDGES  = 4;

  int cycles = 300;

  logic core_clk    = 1'b0;
  logic apb_pclk    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic apb_presetn = 1'b0;

  wire        est_valid;
  wire [18:0] est_bytes;
  wire [18:0] est_packets;
  wire        est_heavy;
  wire        m_axis_tvalid;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tlast;
  wire        m_axis_tdest;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [4:0]  scan_out;

  // Hold every input idle
  aca_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .desc_valid    (1'b0),
    .desc_key      (104'd0),
    .desc_length   (14'd0),
    .desc_class    (4'd0),
    .est_valid     (est_valid),
    .est_bytes     (est_bytes),
    .est_packets   (est_packets),
    .est_heavy     (est_heavy),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_pstrb     (4'd0),
    .apb_pprot     (3'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .epoch_tick    (1'b0),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (5'd0),
    .scan_out      (scan_out)
  );

  // Run both clocks
  always #CORE_HALF core_clk = !core_clk;

  initial begin
    #APB_PHASE;
    forever #APB_HALF apb_pclk = !apb_pclk;
  end

  // Release the core reset after its minimum length in both clocks
  initial begin
    fork
      repeat (CORE_RESET_EDGES) @(posedge core_clk);
      repeat (APB_RESET_EDGES) @(posedge apb_pclk);
    join
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET_EDGES) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
  end

  // Count edges and note the first one that samples each reset high
  // The APB clock is the slower one, so it paces the progress report.
  int core_edge    = 0;
  int apb_edge     = 0;
  int core_release = -1;
  int apb_release  = -1;

  always @(posedge core_clk) begin
    core_edge++;
    if (core_rst_n && core_release < 0) begin
      core_release = core_edge;
      $display("four_state: release core %0d", core_edge);
    end
  end

  always @(posedge apb_pclk) begin
    apb_edge++;
    if (apb_presetn && apb_release < 0) begin
      apb_release = apb_edge;
      $display("four_state: release apb %0d", apb_edge);
    end
    if (apb_release >= 0 && apb_edge > apb_release && (apb_edge - apb_release) % 100 == 0) begin
      $display("four_state: progress apb %0d", apb_edge - apb_release);
    end
  end

  // Sample the outputs half a cycle after each edge
  always @(negedge core_clk) begin
    if (core_edge > 0) begin
      $display("four_state: sample core %0d est_valid=%b est_heavy=%b m_axis_tvalid=%b m_axis_tlast=%b m_axis_tdest=%b est_bytes=%b est_packets=%b m_axis_tdata=%b scan_out=%b",
               core_edge, est_valid, est_heavy, m_axis_tvalid, m_axis_tlast, m_axis_tdest, est_bytes, est_packets, m_axis_tdata, scan_out);
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_edge > 0) begin
      $display("four_state: sample apb %0d apb_pready=%b apb_pslverr=%b apb_prdata=%b",
               apb_edge, apb_pready, apb_pslverr, apb_prdata);
    end
  end

  // Stop once both domains have run the requested cycles
  always @(negedge core_clk) begin
    if (core_release >= 0 && apb_release >= 0 && core_edge - core_release >= cycles && apb_edge - apb_release >= cycles) begin
      $display("four_state: done");
      $finish(0);
    end
  end

  // Give up well after the expected end
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    #((cycles + 20) * 2 * APB_HALF + 100 * 2 * CORE_HALF);
    $display("four_state: timeout");
    $finish(0);
  end

endmodule
