Front-end registers for the class thresholds, the held weight write and WEIGHT_STATUS

--- a/rtl/frontend/aca_frontend_config.sv
+++ b/rtl/frontend/aca_frontend_config.sv
@@ -19,7 +19,14 @@
   output logic [ESTIMATE_BITS-1:0]        thresh_packets,
   output logic                            inject_write,
   output logic [7:0]                      inject_word,
-  output logic [LENGTH_BITS-1:0]          inject_bits
+  output logic [LENGTH_BITS-1:0]          inject_bits,
+  input  logic                            weight_pending,
+  output logic                            weight_write,
+  output logic [CLASS_BITS-1:0]           weight_class,
+  output logic [WEIGHT_BITS-1:0]          weight_bytes,
+  output logic [WEIGHT_BITS-1:0]          weight_packets,
+  output logic [CLASSES-1:0][CLASS_THRESH_BITS-1:0] class_thresh_bytes,
+  output logic [CLASSES-1:0][CLASS_THRESH_BITS-1:0] class_thresh_packets
 );
 
   localparam logic [9:0] ADDR_SEED           = 10'h040;
@@ -28,6 +35,10 @@
   localparam logic [9:0] ADDR_THRESH_PACKETS = 10'h049;
   localparam logic [9:0] ADDR_INJECT         = 10'h04A;
   localparam logic [9:0] ADDR_RPT_STATUS     = 10'h04B;
+  localparam logic [9:0] ADDR_WEIGHT_STATUS  = 10'h04C;
+  localparam logic [5:0] PAGE_WEIGHT         = 6'h05;
+  localparam logic [5:0] PAGE_CLASS_BYTES    = 6'h06;
+  localparam logic [5:0] PAGE_CLASS_PACKETS  = 6'h07;
   localparam logic [ESTIMATE_BITS-1:0] THRESH_RESET = '1;
 
   logic        request_valid;
@@ -35,6 +46,7 @@
   logic [9:0]  request_addr;
   logic [31:0] request_wdata;
   logic        busy;
+  logic        held_off;
   logic        access;
   logic        write_access;
   logic [31:0] read_value;
@@ -55,7 +67,10 @@
   end
 
   // Serve each request once and wait for cfg_valid to fall
-  assign access       = request_valid & ~busy;
+  // A weight write waits while the previous one is pending. It is served only while the request
+  // register still holds cfg_valid, so a transfer that the top withdraws is never performed.
+  assign held_off     = request_write & (request_addr[9:4] == PAGE_WEIGHT) & weight_pending;
+  assign access       = request_valid & ~busy & ~held_off;
   assign write_access = access & request_write;
 
   always_ff @(posedge core_clk) begin
@@ -170,25 +185,99 @@
     inject_bits <= request_wdata[21:8];
   end
 
+  // Hold the weight write until the front end sends it
+  // The top stores the same masked fields in its own WEIGHT_C register.
+  logic weight_clk;
+
+  assign weight_write = write_access & (request_addr[9:4] == PAGE_WEIGHT);
+
+  aca_clock_gate u_weight_gate (
+    .clk       (core_clk),
+    .enable    (weight_write | ~reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (weight_clk)
+  );
+
+  always_ff @(posedge weight_clk) begin
+    if (!reset_n) begin
+      weight_class   <= '0;
+      weight_bytes   <= WEIGHT_FULL;
+      weight_packets <= WEIGHT_FULL;
+    end else begin
+      weight_class   <= request_addr[CLASS_BITS-1:0];
+      weight_bytes   <= {request_wdata[7], request_wdata[6:0] & {7{~request_wdata[7]}}};
+      weight_packets <= {request_wdata[15], request_wdata[14:8] & {7{~request_wdata[15]}}};
+    end
+  end
+
+  // Hold the class thresholds in gated banks, one for each class and kind
+  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class
+    logic                         bytes_clk;
+    logic                         packets_clk;
+    logic                         bytes_write;
+    logic                         packets_write;
+    logic [CLASS_THRESH_BITS-1:0] bytes_value;
+    logic [CLASS_THRESH_BITS-1:0] packets_value;
+
+    assign bytes_write   = write_access & (request_addr == {PAGE_CLASS_BYTES, CLASS_BITS'(class_index)});
+    assign packets_write = write_access & (request_addr == {PAGE_CLASS_PACKETS, CLASS_BITS'(class_index)});
+
+    aca_clock_gate u_bytes_gate (
+      .clk       (core_clk),
+      .enable    (bytes_write | ~reset_n),
+      .scan_en   (scan_en),
+      .gated_clk (bytes_clk)
+    );
+
+    aca_clock_gate u_packets_gate (
+      .clk       (core_clk),
+      .enable    (packets_write | ~reset_n),
+      .scan_en   (scan_en),
+      .gated_clk (packets_clk)
+    );
+
+    always_ff @(posedge bytes_clk) begin
+      if (!reset_n) begin
+        bytes_value <= '0;
+      end else begin
+        bytes_value <= request_wdata[ESTIMATE_BITS-1:CLASS_THRESH_LOW];
+      end
+    end
+
+    always_ff @(posedge packets_clk) begin
+      if (!reset_n) begin
+        packets_value <= '0;
+      end else begin
+        packets_value <= request_wdata[ESTIMATE_BITS-1:CLASS_THRESH_LOW];
+      end
+    end
+
+    assign class_thresh_bytes[class_index]   = bytes_value;
+    assign class_thresh_packets[class_index] = packets_value;
+  end
+
   // Select the read data
+  // Every address selects at most one source, so the sources are ORed under their decodes, which
+  // maps smaller than a chain of multiplexers.
+  function automatic logic [31:0] read_source(input logic hit, input logic [31:0] value);
+    read_source = value & {32{hit}};
+  endfunction
+
   always_comb begin
     read_value = '0;
     for (int row = 0; row < ROWS; row++) begin
-      if (request_addr == ADDR_SEED + 10'(row)) begin
-        read_value = 32'(seed[row]);
-      end
-      if (request_addr == ADDR_KEY + 10'(row)) begin
-        read_value = random_key[row];
-      end
-    end
-    if (request_addr == ADDR_THRESH_BYTES) begin
-      read_value = 32'(thresh_bytes);
-    end
-    if (request_addr == ADDR_THRESH_PACKETS) begin
-      read_value = 32'(thresh_packets);
+      read_value = read_value | read_source(request_addr == ADDR_SEED + 10'(row), 32'(seed[row]));
+      read_value = read_value | read_source(request_addr == ADDR_KEY + 10'(row), random_key[row]);
     end
-    if (request_addr == ADDR_RPT_STATUS) begin
-      read_value = {refused_count, 9'd0, report_count};
+    read_value = read_value | read_source(request_addr == ADDR_THRESH_BYTES, 32'(thresh_bytes));
+    read_value = read_value | read_source(request_addr == ADDR_THRESH_PACKETS, 32'(thresh_packets));
+    read_value = read_value | read_source(request_addr == ADDR_RPT_STATUS, {refused_count, 9'd0, report_count});
+    read_value = read_value | read_source(request_addr == ADDR_WEIGHT_STATUS, 32'(weight_pending));
+    for (int class_index = 0; class_index < CLASSES; class_index++) begin
+      read_value = read_value | read_source(request_addr == {PAGE_CLASS_BYTES, CLASS_BITS'(class_index)},
+                                            32'({class_thresh_bytes[class_index], CLASS_THRESH_LOW'(0)}));
+      read_value = read_value | read_source(request_addr == {PAGE_CLASS_PACKETS, CLASS_BITS'(class_index)},
+                                            32'({class_thresh_packets[class_index], CLASS_THRESH_LOW'(0)}));
     end
   end
 
