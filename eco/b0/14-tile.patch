Tile with the class register, operation 4 and the weight table

--- a/rtl/tile/aca_tile.sv
+++ b/rtl/tile/aca_tile.sv
@@ -62,9 +62,11 @@
   logic                   update3;
   logic                   sweep3;
   logic                   inject3;
+  logic                   weight_write3;
   logic [7:0]             address3;
   logic [2:0]             bucket3;
   logic [LENGTH_BITS-1:0] length3;
+  logic [CLASS_BITS-1:0]  class3;
   logic [RANDOM_BITS-1:0] random3;
 
   always_ff @(posedge core_clk) begin
@@ -78,11 +80,13 @@
   assign update3 = op3 == OP_UPDATE;
   assign sweep3  = op3 == OP_SWEEP;
   assign inject3 = op3 == OP_INJECT;
+  assign weight_write3 = op3 == OP_WEIGHT;
 
   always_ff @(posedge core_clk) begin
     address3 <= upd_index[INDEX_BITS-1:3];
     bucket3  <= bucket_in;
     length3  <= upd_length;
+    class3   <= upd_class;
     random3  <= upd_random;
   end
 
@@ -163,6 +167,24 @@
     end
   end
 
+  // Write the class weights of operation 4 on edge 4, and read those of an update after edge 3
+  // Operation 4 carries the byte weight on upd_length[7:0] and the packet weight on upd_index[10:3].
+  logic [WEIGHT_BITS-1:0] byte_weight;
+  logic [WEIGHT_BITS-1:0] packet_weight;
+
+  aca_weight_table u_weight_table (
+    .clk           (core_clk),
+    .reset         (reset),
+    .scan_en       (scan_en),
+    .write         (weight_write3),
+    .write_class   (class3),
+    .write_bytes   (length3[WEIGHT_BITS-1:0]),
+    .write_packets (address3),
+    .read_class    (class3),
+    .read_bytes    (byte_weight),
+    .read_packets  (packet_weight)
+  );
+
   // Byte and packet banks
   logic [DATA_BITS-1:0]     byte_base;
   logic [DATA_BITS-1:0]     packet_base;
@@ -182,11 +204,9 @@
     .read_enable     (read_enable),
     .read_address    (address3[6:0]),
     .amount3         (length3),
+    .weight3         (byte_weight),
     .random3         (random3),
     .read_half4      (address[4][7]),
-    .amount4         (length[4]),
-    .amount5         (length[5]),
-    .amount6         (length[6]),
     .read_valid5     (access[5]),
     .forward5        (ahead5[4:2]),
     .same_word5      (ahead5[1]),
@@ -213,11 +233,9 @@
     .read_enable     (read_enable),
     .read_address    (address3[6:0]),
     .amount3         (LENGTH_BITS'(1)),
+    .weight3         (packet_weight),
     .random3         (random3),
     .read_half4      (address[4][7]),
-    .amount4         (LENGTH_BITS'(1)),
-    .amount5         (LENGTH_BITS'(1)),
-    .amount6         (LENGTH_BITS'(1)),
     .read_valid5     (access[5]),
     .forward5        (ahead5[4:2]),
     .same_word5      (ahead5[1]),
@@ -294,6 +312,6 @@
 
   logic unused_inputs;
 
-  assign unused_inputs = ^{upd_class, scan_mode, scan_in};
+  assign unused_inputs = ^{scan_mode, scan_in};
 
 endmodule
