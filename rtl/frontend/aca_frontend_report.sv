// Reported-flag table and report queue
module aca_frontend_report
  import aca_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset_n,
  input  logic                  lookup_valid,
  input  logic [6:0]            lookup_word,
  input  logic                  decide_valid,
  input  logic [12:0]           decide_index,
  input  logic [KEY_BITS-1:0]   decide_key,
  input  logic [CLASS_BITS-1:0] decide_class,
  input  logic                  bytes_heavy,
  input  logic                  packets_heavy,
  input  logic                  table_clear,
  output logic                  rpt_valid,
  output logic [63:0]           rpt_data,
  output logic                  rpt_last,
  input  logic                  rpt_ready,
  output logic [6:0]            report_count,
  output logic [15:0]           refused_count
);

  logic [127:0] word_valid;
  logic         lookup_word_valid;
  logic [63:0]  flag_word;
  logic         set_valid;
  logic [12:0]  set_index;
  logic         set_valid_delayed;
  logic [12:0]  set_index_delayed;
  logic [63:0]  set_bit;
  logic [63:0]  set_mask;
  logic         flag_seen;
  logic         asks;
  logic         accept;
  logic         refuse;
  logic         queue_full;
  logic [15:0]  epoch;

  // Read the flag word one edge ahead of the decision
  aca_sram_128x64 u_flag_table (
    .clk           (core_clk),
    .read_enable   (lookup_valid),
    .read_address  (lookup_word),
    .read_data     (flag_word),
    .write_enable  (set_valid),
    .write_address (set_index[12:6]),
    .write_data    (set_bit),
    .write_mask    (set_mask)
  );

  // Sample the valid bit with the read, so that it matches the word read before a write on that edge
  always_ff @(posedge core_clk) begin
    lookup_word_valid <= word_valid[lookup_word] & ~table_clear;
  end

  // Write one flag, or the whole word if it is not valid yet
  assign set_bit  = 64'd1 << set_index[5:0];
  assign set_mask = word_valid[set_index[12:6]] ? set_bit : '1;

  // Take flags still on their way to the table
  assign flag_seen = (lookup_word_valid & flag_word[decide_index[5:0]])
                   | (set_valid & (set_index == decide_index))
                   | (set_valid_delayed & (set_index_delayed == decide_index));

  assign asks   = decide_valid & (bytes_heavy | packets_heavy) & ~flag_seen;
  assign accept = asks & ~queue_full;
  assign refuse = asks & queue_full;

  // Track the sets in flight, which a clear discards
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      set_valid         <= 1'b0;
      set_valid_delayed <= 1'b0;
    end else begin
      set_valid         <= accept & ~table_clear;
      set_valid_delayed <= set_valid & ~table_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    set_index         <= decide_index;
    set_index_delayed <= set_index;
  end

  // Mark written words valid and clear them all at once
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      word_valid <= '0;
    end else if (table_clear) begin
      word_valid <= '0;
    end else if (set_valid) begin
      word_valid[set_index[12:6]] <= 1'b1;
    end
  end

  // Count the reporting epochs
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      epoch <= '0;
    end else if (table_clear) begin
      epoch <= epoch + 16'd1;
    end
  end


  logic [6:0]  write_pointer;
  logic [7:0]  read_beat;
  logic        beat_available;
  logic        read_issue;
  logic        beat_staged;
  logic        staged_high;
  logic        load_beat;
  logic        delivered;
  logic [63:0] low_word;
  logic [63:0] high_word;
  logic [63:0] low_read;
  logic [63:0] high_read;

  assign low_word  = decide_key[63:0];
  assign high_word = {epoch, 2'b00, packets_heavy, bytes_heavy, decide_class, decide_key[KEY_BITS-1:64]};

  // Write both halves of an accepted report
  aca_sram_64x64 u_queue_low (
    .clk           (core_clk),
    .read_enable   (read_issue & ~read_beat[0]),
    .read_address  (read_beat[6:1]),
    .read_data     (low_read),
    .write_enable  (accept),
    .write_address (write_pointer[5:0]),
    .write_data    (low_word),
    .write_mask    ('1)
  );

  aca_sram_64x64 u_queue_high (
    .clk           (core_clk),
    .read_enable   (read_issue & read_beat[0]),
    .read_address  (read_beat[6:1]),
    .read_data     (high_read),
    .write_enable  (accept),
    .write_address (write_pointer[5:0]),
    .write_data    (high_word),
    .write_mask    ('1)
  );

  // Count reports until their last beat is taken
  logic accepted;
  logic refused;
  logic delivered_late;

  assign delivered = rpt_valid & rpt_ready & rpt_last;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      accepted       <= 1'b0;
      refused        <= 1'b0;
      delivered_late <= 1'b0;
    end else begin
      accepted       <= accept;
      refused        <= refuse;
      delivered_late <= delivered;
    end
  end

  // Update the counts one cycle late to keep the decision and rpt_ready out of the adders, and allow for the
  // report not counted yet when testing for a full queue
  assign queue_full = ~delivered_late & (report_count[6] | (accepted & (&report_count[5:0])));

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      report_count <= '0;
    end else if (accepted && !delivered_late) begin
      report_count <= report_count + 7'd1;
    end else if (delivered_late && !accepted) begin
      report_count <= report_count - 7'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      refused_count <= '0;
    end else if (refused && !(&refused_count)) begin
      refused_count <= refused_count + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (accept) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // Read one half at a time. The SRAM output holds the staged beat, so a read is issued only once that beat
  // is sure to move on.
  // Two output entries take the beats, so that rpt_ready only moves a read pointer and a count: it arrives
  // from the top with little of the cycle left, too little for the enables of 65 flops.
  logic [63:0] output_data [2];
  logic [1:0]  output_last;
  logic        output_write;
  logic        output_read;
  logic [1:0]  output_count;
  logic        take;

  assign beat_available = read_beat[7:1] != write_pointer;
  assign load_beat      = beat_staged & (output_count != 2'd2);
  assign read_issue     = beat_available & (~beat_staged | load_beat);
  assign take           = rpt_valid & rpt_ready;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_beat   <= '0;
      beat_staged <= 1'b0;
    end else begin
      if (read_issue) begin
        read_beat <= read_beat + 8'd1;
      end
      if (read_issue) begin
        beat_staged <= 1'b1;
      end else if (load_beat) begin
        beat_staged <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_issue) begin
      staged_high <= read_beat[0];
    end
  end

  // Fill the output entries
  always_ff @(posedge core_clk) begin
    if (load_beat) begin
      output_data[output_write] <= staged_high ? high_read : low_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      output_last <= '0;
    end else if (load_beat) begin
      output_last[output_write] <= staged_high;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      output_write <= 1'b0;
      output_read  <= 1'b0;
      output_count <= '0;
      rpt_valid    <= 1'b0;
    end else begin
      if (load_beat) begin
        output_write <= ~output_write;
      end
      if (take) begin
        output_read <= ~output_read;
      end
      output_count <= output_count + 2'(load_beat) - 2'(take);
      rpt_valid    <= (output_count + 2'(load_beat) - 2'(take)) != 2'd0;
    end
  end

  // Present the oldest entry
  assign rpt_data = output_data[output_read];
  assign rpt_last = output_last[output_read];

endmodule
