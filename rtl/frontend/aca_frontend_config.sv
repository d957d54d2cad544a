// Front end configuration registers
module aca_frontend_config
  import aca_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            reset_n,
  input  logic                            scan_en,
  input  logic                            cfg_valid,
  input  logic                            cfg_write,
  input  logic [9:0]                      cfg_addr,
  input  logic [31:0]                     cfg_wdata,
  output logic                            cfg_ready,
  output logic [31:0]                     cfg_rdata,
  input  logic [6:0]                      report_count,
  input  logic [15:0]                     refused_count,
  output logic [ROWS-1:0][INDEX_BITS-1:0] seed,
  output logic [ROWS-1:0][31:0]           random_key,
  output logic [ESTIMATE_BITS-1:0]        thresh_bytes,
  output logic [ESTIMATE_BITS-1:0]        thresh_packets,
  output logic                            inject_write,
  output logic [7:0]                      inject_word,
  output logic [LENGTH_BITS-1:0]          inject_bits
);

  localparam logic [9:0] ADDR_SEED           = 10'h040;
  localparam logic [9:0] ADDR_KEY            = 10'h044;
  localparam logic [9:0] ADDR_THRESH_BYTES   = 10'h048;
  localparam logic [9:0] ADDR_THRESH_PACKETS = 10'h049;
  localparam logic [9:0] ADDR_INJECT         = 10'h04A;
  localparam logic [9:0] ADDR_RPT_STATUS     = 10'h04B;
  localparam logic [ESTIMATE_BITS-1:0] THRESH_RESET = '1;

  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic        busy;
  logic        access;
  logic        write_access;
  logic [31:0] read_value;

  // Register the request
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    request_write <= cfg_write;
    request_addr  <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // Serve each request once and wait for cfg_valid to fall
  assign access       = request_valid & ~busy;
  assign write_access = access & request_write;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      busy      <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      busy      <= access | (busy & request_valid);
      cfg_ready <= access;
    end
  end

  // Hold seeds and keys in gated banks
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic seed_clk;
    logic key_clk;
    logic seed_write;
    logic key_write;
    logic [INDEX_BITS-1:0] seed_value;
    logic [31:0] key_value;

    assign seed_write = write_access & (request_addr == ADDR_SEED + 10'(row));
    assign key_write  = write_access & (request_addr == ADDR_KEY + 10'(row));

    aca_clock_gate u_seed_gate (
      .clk       (core_clk),
      .enable    (seed_write | ~reset_n),
      .scan_en   (scan_en),
      .gated_clk (seed_clk)
    );

    aca_clock_gate u_key_gate (
      .clk       (core_clk),
      .enable    (key_write | ~reset_n),
      .scan_en   (scan_en),
      .gated_clk (key_clk)
    );

    always_ff @(posedge seed_clk) begin
      if (!reset_n) begin
        seed_value <= '0;
      end else begin
        seed_value <= request_wdata[INDEX_BITS-1:0];
      end
    end

    always_ff @(posedge key_clk) begin
      if (!reset_n) begin
        key_value <= '0;
      end else begin
        key_value <= request_wdata;
      end
    end

    assign seed[row]       = seed_value;
    assign random_key[row] = key_value;
  end

  // Hold the thresholds
  logic thresh_bytes_write;
  logic thresh_packets_write;
  logic thresh_bytes_clk;
  logic thresh_packets_clk;

  assign thresh_bytes_write   = write_access & (request_addr == ADDR_THRESH_BYTES);
  assign thresh_packets_write = write_access & (request_addr == ADDR_THRESH_PACKETS);

  aca_clock_gate u_thresh_bytes_gate (
    .clk       (core_clk),
    .enable    (thresh_bytes_write | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (thresh_bytes_clk)
  );

  aca_clock_gate u_thresh_packets_gate (
    .clk       (core_clk),
    .enable    (thresh_packets_write | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (thresh_packets_clk)
  );

  always_ff @(posedge thresh_bytes_clk) begin
    if (!reset_n) begin
      thresh_bytes <= THRESH_RESET;
    end else begin
      thresh_bytes <= request_wdata[ESTIMATE_BITS-1:0];
    end
  end

  always_ff @(posedge thresh_packets_clk) begin
    if (!reset_n) begin
      thresh_packets <= THRESH_RESET;
    end else begin
      thresh_packets <= request_wdata[ESTIMATE_BITS-1:0];
    end
  end

  // Hold the injection request
  logic inject_clk;

  assign inject_write = write_access & (request_addr == ADDR_INJECT);

  aca_clock_gate u_inject_gate (
    .clk       (core_clk),
    .enable    (inject_write),
    .scan_en   (scan_en),
    .gated_clk (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    inject_word <= request_wdata[7:0];
    inject_bits <= request_wdata[21:8];
  end

  // Select the read data
  always_comb begin
    read_value = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (request_addr == ADDR_SEED + 10'(row)) begin
        read_value = 32'(seed[row]);
      end
      if (request_addr == ADDR_KEY + 10'(row)) begin
        read_value = random_key[row];
      end
    end
    if (request_addr == ADDR_THRESH_BYTES) begin
      read_value = 32'(thresh_bytes);
    end
    if (request_addr == ADDR_THRESH_PACKETS) begin
      read_value = 32'(thresh_packets);
    end
    if (request_addr == ADDR_RPT_STATUS) begin
      read_value = {refused_count, 9'd0, report_count};
    end
  end

  // Capture the read data for the response
  logic rdata_clk;

  aca_clock_gate u_rdata_gate (
    .clk       (core_clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    cfg_rdata <= read_value;
  end

endmodule
