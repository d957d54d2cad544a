Class weight table of the tile, gated by class and opened by the reset

--- /dev/null
+++ b/rtl/tile/aca_weight_table.sv
@@ -0,0 +1,61 @@
+// Class weight table
+module aca_weight_table
+  import aca_pkg::*;
+(
+  input  logic                   clk,
+  input  logic                   reset,
+  input  logic                   scan_en,
+  input  logic                   write,
+  input  logic [CLASS_BITS-1:0]  write_class,
+  input  logic [WEIGHT_BITS-1:0] write_bytes,
+  input  logic [WEIGHT_BITS-1:0] write_packets,
+  input  logic [CLASS_BITS-1:0]  read_class,
+  output logic [WEIGHT_BITS-1:0] read_bytes,
+  output logic [WEIGHT_BITS-1:0] read_packets
+);
+
+  logic [CLASSES-1:0][WEIGHT_BITS-1:0] bytes_weight;
+  logic [CLASSES-1:0][WEIGHT_BITS-1:0] packets_weight;
+  logic [WEIGHT_BITS-1:0]              bytes_stored;
+  logic [WEIGHT_BITS-1:0]              packets_stored;
+
+  // Store any weight with bit 7 set as 128, so that the product stays within 21 bits
+  assign bytes_stored   = {write_bytes[7], write_bytes[6:0] & {7{!write_bytes[7]}}};
+  assign packets_stored = {write_packets[7], write_packets[6:0] & {7{!write_packets[7]}}};
+
+  // Hold each class behind its own gate
+  // The reset opens every gate, because no operation 4 arrives during a reset.
+  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class
+    logic                   class_clk;
+    logic                   class_write;
+    logic [WEIGHT_BITS-1:0] bytes_value;
+    logic [WEIGHT_BITS-1:0] packets_value;
+
+    assign class_write = write && (write_class == CLASS_BITS'(class_index));
+
+    aca_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (class_write || reset),
+      .scan_en   (scan_en),
+      .gated_clk (class_clk)
+    );
+
+    always_ff @(posedge class_clk) begin
+      if (reset) begin
+        bytes_value   <= WEIGHT_FULL;
+        packets_value <= WEIGHT_FULL;
+      end else begin
+        bytes_value   <= bytes_stored;
+        packets_value <= packets_stored;
+      end
+    end
+
+    assign bytes_weight[class_index]   = bytes_value;
+    assign packets_weight[class_index] = packets_value;
+  end
+
+  // Select the weights of the update's class
+  assign read_bytes   = bytes_weight[read_class];
+  assign read_packets = packets_weight[read_class];
+
+endmodule
