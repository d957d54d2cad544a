Front end sending operation 4 after injections and sweeps, and testing the class thresholds

--- a/rtl/frontend/aca_frontend.sv
+++ b/rtl/frontend/aca_frontend.sv
@@ -99,6 +99,13 @@
   logic [LENGTH_BITS-1:0]           inject_bits;
   logic [6:0]                       report_count;
   logic [15:0]                      refused_count;
+  logic                             weight_pending;
+  logic                             weight_write;
+  logic [CLASS_BITS-1:0]            weight_class;
+  logic [WEIGHT_BITS-1:0]           weight_bytes;
+  logic [WEIGHT_BITS-1:0]           weight_packets;
+  logic [CLASSES-1:0][CLASS_THRESH_BITS-1:0] class_thresh_bytes;
+  logic [CLASSES-1:0][CLASS_THRESH_BITS-1:0] class_thresh_packets;
 
   aca_frontend_config u_config (
     .core_clk       (core_clk),
@@ -118,7 +125,14 @@
     .thresh_packets (thresh_packets),
     .inject_write   (inject_write),
     .inject_word    (inject_word),
-    .inject_bits    (inject_bits)
+    .inject_bits    (inject_bits),
+    .weight_pending (weight_pending),
+    .weight_write   (weight_write),
+    .weight_class   (weight_class),
+    .weight_bytes   (weight_bytes),
+    .weight_packets (weight_packets),
+    .class_thresh_bytes   (class_thresh_bytes),
+    .class_thresh_packets (class_thresh_packets)
   );
 
   // Sample the descriptor (edge 1)
@@ -178,28 +192,33 @@
     end
   end
 
-  // Give a free slot to a pending injection, else to the held sweep
+  // Give a free slot to a pending injection, else to the held sweep, else to a pending weight write
+  // The sweep goes ahead of a weight write, so that weight writes never lengthen a sweep.
   logic slot_free;
   logic inject_pending;
   logic inject_next;
   logic issue_inject;
   logic issue_sweep;
+  logic issue_weight;
   logic last_sweep;
 
   assign issue_inject = slot_free & inject_pending;
   assign issue_sweep  = slot_free & ~inject_pending & sweep_held;
+  assign issue_weight = slot_free & ~inject_pending & ~sweep_held & weight_pending;
   assign inject_next  = inject_write | (inject_pending & ~issue_inject);
 
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
       slot_free      <= 1'b0;
       inject_pending <= 1'b0;
+      weight_pending <= 1'b0;
       sweep_held     <= 1'b0;
       sweep_ready    <= 1'b0;
       last_sweep     <= 1'b0;
     end else begin
       slot_free      <= running & ~desc_valid;
       inject_pending <= inject_next;
+      weight_pending <= weight_write | (weight_pending & ~issue_weight);
       sweep_held     <= sweep_take | (sweep_held & ~issue_sweep);
       sweep_ready    <= running & ~(sweep_take | (sweep_held & ~issue_sweep));
       last_sweep     <= issue_sweep & (&sweep_word);
@@ -207,11 +226,15 @@
   end
 
   // Drive the tile ports (edge 2)
+  // Slots without a descriptor take their fields from the pending operation of highest priority.
+  // Operation 4 carries the packet weight as the word address, with the bucket bits zero.
   logic [ROWS-1:0][INDEX_BITS-1:0]  upd_index;
   logic [ROWS-1:0][RANDOM_BITS-1:0] upd_random;
   logic [7:0]                       slot_word;
+  logic [LENGTH_BITS-1:0]           slot_length;
 
-  assign slot_word = issue_inject ? inject_word : sweep_word;
+  assign slot_word   = inject_pending ? inject_word : (sweep_held ? sweep_word : weight_packets);
+  assign slot_length = inject_pending ? inject_bits : LENGTH_BITS'(weight_bytes);
 
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
@@ -222,6 +245,8 @@
       upd_op <= OP_INJECT;
     end else if (issue_sweep) begin
       upd_op <= OP_SWEEP;
+    end else if (issue_weight) begin
+      upd_op <= OP_WEIGHT;
     end else begin
       upd_op <= OP_IDLE;
     end
@@ -231,22 +256,29 @@
     for (int row = 0; row < ROWS; row++) begin
       upd_index[row] <= desc_accepted ? hash_index[row] : {slot_word, 3'b000};
     end
-    upd_length <= desc_accepted ? desc_length_q : inject_bits;
+    upd_length <= desc_accepted ? desc_length_q : slot_length;
   end
 
-  // Load the random words, the class and the key only with a descriptor
+  // Load the random words and the key only with a descriptor, and the class with operation 4 too
   // The pipeline registers of the front end load by their enables. Clock gates
   // sit a tree delay ahead of their flops, which these enables cannot afford.
+  // Stage 3 of the flow takes upd_class on the edge on which operation 4 may change it, so it
+  // still sees the class of its own descriptor.
   logic [KEY_BITS-1:0]    update_key;
 
   always_ff @(posedge core_clk) begin
     if (desc_accepted) begin
       upd_random <= hash_random;
-      upd_class  <= desc_class_q;
       update_key <= desc_key_q;
     end
   end
 
+  always_ff @(posedge core_clk) begin
+    if (desc_accepted | issue_weight) begin
+      upd_class <= desc_accepted ? desc_class_q : weight_class;
+    end
+  end
+
   assign row0_upd_index  = upd_index[0];
   assign row1_upd_index  = upd_index[1];
   assign row2_upd_index  = upd_index[2];
@@ -325,6 +357,31 @@
     assign row_packets[row] = packets_held;
   end
 
+  // Take the class thresholds of the descriptor's class (edge 9)
+  // A one-hot decode and an OR map smaller than a tree of multiplexers here.
+  logic [CLASSES-1:0]           class_select;
+  logic [CLASS_THRESH_BITS-1:0] class_bytes_next;
+  logic [CLASS_THRESH_BITS-1:0] class_packets_next;
+  logic [CLASS_THRESH_BITS-1:0] class_bytes_limit;
+  logic [CLASS_THRESH_BITS-1:0] class_packets_limit;
+
+  always_comb begin
+    class_bytes_next   = '0;
+    class_packets_next = '0;
+    for (int class_index = 0; class_index < CLASSES; class_index++) begin
+      class_select[class_index] = flow[8].traffic_class == CLASS_BITS'(class_index);
+      class_bytes_next          = class_bytes_next | (class_thresh_bytes[class_index] & {CLASS_THRESH_BITS{class_select[class_index]}});
+      class_packets_next        = class_packets_next | (class_thresh_packets[class_index] & {CLASS_THRESH_BITS{class_select[class_index]}});
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (flow_valid[8]) begin
+      class_bytes_limit   <= class_bytes_next;
+      class_packets_limit <= class_packets_next;
+    end
+  end
+
   // Pick the smallest of four estimates from six parallel compares
   function automatic logic [ESTIMATE_BITS-1:0] minimum(
     input logic [ROWS-1:0][ESTIMATE_BITS-1:0] value
@@ -363,11 +420,22 @@
     end
   endfunction
 
+  // Test bits 18:9 of every row against the class threshold
+  function automatic logic all_class_at_least(
+    input logic [ROWS-1:0][ESTIMATE_BITS-1:0] value,
+    input logic [CLASS_THRESH_BITS-1:0]       threshold
+  );
+    all_class_at_least = 1'b1;
+    for (int i = 0; i < ROWS; i++) begin
+      all_class_at_least = all_class_at_least & (value[i][ESTIMATE_BITS-1:CLASS_THRESH_LOW] >= threshold);
+    end
+  endfunction
+
   logic bytes_heavy;
   logic packets_heavy;
 
-  assign bytes_heavy   = all_at_least(row_bytes, thresh_bytes);
-  assign packets_heavy = all_at_least(row_packets, thresh_packets);
+  assign bytes_heavy   = all_at_least(row_bytes, thresh_bytes) & all_class_at_least(row_bytes, class_bytes_limit);
+  assign packets_heavy = all_at_least(row_packets, thresh_packets) & all_class_at_least(row_packets, class_packets_limit);
 
   // Return the estimate (edge 10)
 
