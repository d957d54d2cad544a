// Sunflower-ACA front end
module aca_frontend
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
  output logic [2:0]               upd_op,
  output logic [LENGTH_BITS-1:0]   upd_length,
  output logic [CLASS_BITS-1:0]    upd_class,
  output logic [INDEX_BITS-1:0]    row0_upd_index,
  output logic [RANDOM_BITS-1:0]   row0_upd_random,
  output logic [INDEX_BITS-1:0]    row1_upd_index,
  output logic [RANDOM_BITS-1:0]   row1_upd_random,
  output logic [INDEX_BITS-1:0]    row2_upd_index,
  output logic [RANDOM_BITS-1:0]   row2_upd_random,
  output logic [INDEX_BITS-1:0]    row3_upd_index,
  output logic [RANDOM_BITS-1:0]   row3_upd_random,
  input  logic                     row0_ret_valid,
  input  logic [ESTIMATE_BITS-1:0] row0_ret_bytes,
  input  logic [ESTIMATE_BITS-1:0] row0_ret_packets,
  input  logic                     row1_ret_valid,
  input  logic [ESTIMATE_BITS-1:0] row1_ret_bytes,
  input  logic [ESTIMATE_BITS-1:0] row1_ret_packets,
  input  logic                     row2_ret_valid,
  input  logic [ESTIMATE_BITS-1:0] row2_ret_bytes,
  input  logic [ESTIMATE_BITS-1:0] row2_ret_packets,
  input  logic                     row3_ret_valid,
  input  logic [ESTIMATE_BITS-1:0] row3_ret_bytes,
  input  logic [ESTIMATE_BITS-1:0] row3_ret_packets,
  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic [9:0]               cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_ready,
  output logic [31:0]              cfg_rdata,
  input  logic                     sweep_valid,
  input  logic [7:0]               sweep_addr,
  output logic                     sweep_ready,
  output logic                     rpt_valid,
  output logic [63:0]              rpt_data,
  output logic                     rpt_last,
  input  logic                     rpt_ready,
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  localparam int FLAG_INDEX_BITS = 13;
  localparam int DECIDE_STAGE    = 9;

  typedef struct packed {
    logic [KEY_BITS-1:0]        key;
    logic [CLASS_BITS-1:0]      traffic_class;
    logic [FLAG_INDEX_BITS-1:0] flag_index;
  } flow_t;

  // Leave the scan chains to the physical flow
  assign scan_out = '0;

  // Register the reset
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // Wait out the tiles' post-reset clear
  localparam int CLEAR_COUNT_BITS = $clog2(CLEAR_CYCLES);

  logic [CLEAR_COUNT_BITS-1:0] clear_count;
  logic                        running;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      clear_count <= '0;
      running     <= 1'b0;
    end else if (!running) begin
      clear_count <= clear_count + 1'b1;
      running     <= clear_count == CLEAR_COUNT_BITS'(CLEAR_CYCLES - 1);
    end
  end

  // Hold the configuration
  logic [ROWS-1:0][INDEX_BITS-1:0]  seed;
  logic [ROWS-1:0][RANDOM_BITS-1:0] random_key;
  logic [ESTIMATE_BITS-1:0]         thresh_bytes;
  logic [ESTIMATE_BITS-1:0]         thresh_packets;
  logic                             inject_write;
  logic [7:0]                       inject_word;
  logic [LENGTH_BITS-1:0]           inject_bits;
  logic [6:0]                       report_count;
  logic [15:0]                      refused_count;

  aca_frontend_config u_config (
    .core_clk       (core_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready),
    .cfg_rdata      (cfg_rdata),
    .report_count   (report_count),
    .refused_count  (refused_count),
    .seed           (seed),
    .random_key     (random_key),
    .thresh_bytes   (thresh_bytes),
    .thresh_packets (thresh_packets),
    .inject_write   (inject_write),
    .inject_word    (inject_word),
    .inject_bits    (inject_bits)
  );

  // Sample the descriptor (edge 1)
  logic                   desc_accepted;
  logic [KEY_BITS-1:0]    desc_key_q;
  logic [LENGTH_BITS-1:0] desc_length_q;
  logic [CLASS_BITS-1:0]  desc_class_q;
  logic [RANDOM_BITS-1:0] sequence_number;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      desc_accepted <= 1'b0;
    end else begin
      desc_accepted <= desc_valid & running;
    end
  end

  always_ff @(posedge core_clk) begin
    desc_key_q    <= desc_key;
    desc_length_q <= desc_length;
    desc_class_q  <= desc_class;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sequence_number <= '0;
    end else if (desc_accepted) begin
      sequence_number <= sequence_number + 32'd1;
    end
  end

  // Hash the descriptor
  logic [ROWS-1:0][INDEX_BITS-1:0]  hash_index;
  logic [ROWS-1:0][RANDOM_BITS-1:0] hash_random;

  aca_frontend_hash u_hash (
    .key             (desc_key_q),
    .sequence_number (sequence_number),
    .seed            (seed),
    .random_key      (random_key),
    .index           (hash_index),
    .random_word     (hash_random)
  );

  // Hold one sweep request
  // The request is registered straight from the ports before any use, because
  // the top's logic gives these inputs little of the cycle.
  logic       sweep_held;
  logic [7:0] sweep_word;
  logic       sweep_take;

  assign sweep_take = sweep_valid & sweep_ready;

  always_ff @(posedge core_clk) begin
    if (sweep_take) begin
      sweep_word <= sweep_addr;
    end
  end

  // Give a free slot to a pending injection, else to the held sweep
  logic slot_free;
  logic inject_pending;
  logic inject_next;
  logic issue_inject;
  logic issue_sweep;
  logic last_sweep;

  assign issue_inject = slot_free & inject_pending;
  assign issue_sweep  = slot_free & ~inject_pending & sweep_held;
  assign inject_next  = inject_write | (inject_pending & ~issue_inject);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      slot_free      <= 1'b0;
      inject_pending <= 1'b0;
      sweep_held     <= 1'b0;
      sweep_ready    <= 1'b0;
      last_sweep     <= 1'b0;
    end else begin
      slot_free      <= running & ~desc_valid;
      inject_pending <= inject_next;
      sweep_held     <= sweep_take | (sweep_held & ~issue_sweep);
      sweep_ready    <= running & ~(sweep_take | (sweep_held & ~issue_sweep));
      last_sweep     <= issue_sweep & (&sweep_word);
    end
  end

  // Drive the tile ports (edge 2)
  logic [ROWS-1:0][INDEX_BITS-1:0]  upd_index;
  logic [ROWS-1:0][RANDOM_BITS-1:0] upd_random;
  logic [7:0]                       slot_word;

  assign slot_word = issue_inject ? inject_word : sweep_word;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      upd_op <= OP_IDLE;
    end else if (desc_accepted) begin
      upd_op <= OP_UPDATE;
    end else if (issue_inject) begin
      upd_op <= OP_INJECT;
    end else if (issue_sweep) begin
      upd_op <= OP_SWEEP;
    end else begin
      upd_op <= OP_IDLE;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int row = 0; row < ROWS; row++) begin
      upd_index[row] <= desc_accepted ? hash_index[row] : {slot_word, 3'b000};
    end
    upd_length <= desc_accepted ? desc_length_q : inject_bits;
  end

  // Load the random words, the class and the key only with a descriptor
  // The pipeline registers of the front end load by their enables. Clock gates
  // sit a tree delay ahead of their flops, which these enables cannot afford.
  logic [KEY_BITS-1:0]    update_key;

  always_ff @(posedge core_clk) begin
    if (desc_accepted) begin
      upd_random <= hash_random;
      upd_class  <= desc_class_q;
      update_key <= desc_key_q;
    end
  end

  assign row0_upd_index  = upd_index[0];
  assign row1_upd_index  = upd_index[1];
  assign row2_upd_index  = upd_index[2];
  assign row3_upd_index  = upd_index[3];
  assign row0_upd_random = upd_random[0];
  assign row1_upd_random = upd_random[1];
  assign row2_upd_random = upd_random[2];
  assign row3_upd_random = upd_random[3];

  // Carry the flow to the report decision (edges 3 to 9)
  logic [DECIDE_STAGE:2] flow_valid;
  flow_t                 flow [3:DECIDE_STAGE];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      flow_valid <= '0;
    end else begin
      flow_valid <= {flow_valid[DECIDE_STAGE-1:2], desc_accepted};
    end
  end

  for (genvar stage = 3; stage <= DECIDE_STAGE; stage++) begin : g_flow
    flow_t held;

    if (stage == 3) begin : g_first
      always_ff @(posedge core_clk) begin
        if (flow_valid[stage-1]) begin
          held <= {update_key, upd_class, upd_index[1][1:0], upd_index[0]};
        end
      end
    end else begin : g_next
      always_ff @(posedge core_clk) begin
        if (flow_valid[stage-1]) begin
          held <= flow[stage-1];
        end
      end
    end

    assign flow[stage] = held;
  end

  // Register the row estimates (edge 9)
  logic                                return_valid;
  logic [ROWS-1:0]                     ret_valid;
  logic [ROWS-1:0][ESTIMATE_BITS-1:0]  ret_bytes;
  logic [ROWS-1:0][ESTIMATE_BITS-1:0]  ret_packets;
  logic [ROWS-1:0][ESTIMATE_BITS-1:0]  row_bytes;
  logic [ROWS-1:0][ESTIMATE_BITS-1:0]  row_packets;

  assign ret_valid   = {row3_ret_valid, row2_ret_valid, row1_ret_valid, row0_ret_valid};
  assign ret_bytes   = {row3_ret_bytes, row2_ret_bytes, row1_ret_bytes, row0_ret_bytes};
  assign ret_packets = {row3_ret_packets, row2_ret_packets, row1_ret_packets, row0_ret_packets};

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= &ret_valid;
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_return
    logic [ESTIMATE_BITS-1:0] bytes_held;
    logic [ESTIMATE_BITS-1:0] packets_held;

    // Load by the front end's own record of the update, which is a register,
    // because the row's ret_valid arrives from a port with little time left.
    always_ff @(posedge core_clk) begin
      if (flow_valid[8]) begin
        bytes_held   <= ret_bytes[row];
        packets_held <= ret_packets[row];
      end
    end

    assign row_bytes[row]   = bytes_held;
    assign row_packets[row] = packets_held;
  end

  // Pick the smallest of four estimates from six parallel compares
  function automatic logic [ESTIMATE_BITS-1:0] minimum(
    input logic [ROWS-1:0][ESTIMATE_BITS-1:0] value
  );
    logic [ROWS-1:0][ROWS-1:0] below;
    logic [ROWS-1:0]           pick;
    below = '0;
    for (int i = 0; i < ROWS; i++) begin
      for (int j = 0; j < i; j++) begin
        below[i][j] = value[i] < value[j];
      end
    end
    minimum = '0;
    for (int i = 0; i < ROWS; i++) begin
      pick[i] = 1'b1;
      for (int j = 0; j < ROWS; j++) begin
        if (j < i) begin
          pick[i] = pick[i] & below[i][j];
        end
        if (j > i) begin
          pick[i] = pick[i] & ~below[j][i];
        end
      end
      minimum = minimum | ({ESTIMATE_BITS{pick[i]}} & value[i]);
    end
  endfunction

  // Test every row against its threshold
  function automatic logic all_at_least(
    input logic [ROWS-1:0][ESTIMATE_BITS-1:0] value,
    input logic [ESTIMATE_BITS-1:0]           threshold
  );
    all_at_least = 1'b1;
    for (int i = 0; i < ROWS; i++) begin
      all_at_least = all_at_least & (value[i] >= threshold);
    end
  endfunction

  logic bytes_heavy;
  logic packets_heavy;

  assign bytes_heavy   = all_at_least(row_bytes, thresh_bytes);
  assign packets_heavy = all_at_least(row_packets, thresh_packets);

  // Return the estimate (edge 10)

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      est_valid <= 1'b0;
      est_heavy <= 1'b0;
    end else begin
      est_valid <= return_valid;
      if (return_valid) begin
        est_heavy <= bytes_heavy | packets_heavy;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (return_valid) begin
      est_bytes   <= minimum(row_bytes);
      est_packets <= minimum(row_packets);
    end
  end

  // Report heavy flows once per reporting epoch (decided at edge 10)
  aca_frontend_report u_report (
    .core_clk      (core_clk),
    .reset_n       (reset_n),
    .lookup_valid  (flow_valid[DECIDE_STAGE-1]),
    .lookup_word   (flow[DECIDE_STAGE-1].flag_index[12:6]),
    .decide_valid  (flow_valid[DECIDE_STAGE]),
    .decide_index  (flow[DECIDE_STAGE].flag_index),
    .decide_key    (flow[DECIDE_STAGE].key),
    .decide_class  (flow[DECIDE_STAGE].traffic_class),
    .bytes_heavy   (bytes_heavy),
    .packets_heavy (packets_heavy),
    .table_clear   (last_sweep),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_last      (rpt_last),
    .rpt_ready     (rpt_ready),
    .report_count  (report_count),
    .refused_count (refused_count)
  );

endmodule
