Top WEIGHT_C registers, and front-end transfers withdrawn on the APB reset

--- a/rtl/top/aca_core_registers.sv
+++ b/rtl/top/aca_core_registers.sv
@@ -4,6 +4,7 @@
 (
   input  logic        core_clk,
   input  logic        top_rst_n,
+  input  logic        scan_en,
   input  logic        core_ready,
   input  logic        core_apb_rst_n,
   input  logic        request,
@@ -35,6 +36,7 @@
   localparam logic [9:0] ADDR_ECC_CORRECTED     = 10'h004;
   localparam logic [9:0] ADDR_ECC_UNCORRECTABLE = 10'h005;
   localparam logic [9:0] ADDR_TICKS_MISSED      = 10'h006;
+  localparam logic [5:0] PAGE_WEIGHT            = 6'h05;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -47,6 +49,7 @@
   logic          request_sync;
   logic          start;
   logic          frontend_access;
+  logic          weight_access;
   logic          local_write;
   logic [31:0]   local_rdata;
   logic [3:0]    corrected_pulses;
@@ -58,6 +61,8 @@
   logic [31:0]   ecc_corrected_count;
   logic [31:0]   ecc_uncorrectable_count;
   logic [31:0]   ticks_missed_count;
+  logic [CLASSES-1:0][2*WEIGHT_BITS-1:0] weight;
+  logic [2*WEIGHT_BITS-1:0]              weight_written;
 
   aca_sync u_request_sync (
     .clk      (core_clk),
@@ -68,11 +73,13 @@
   // Decode the captured access
   assign start           = (state == IDLE) && request_sync && core_ready && core_apb_rst_n;
   assign frontend_access = (cfg_addr[9:6] == 4'b0001);
+  assign weight_access   = (cfg_addr[9:4] == PAGE_WEIGHT);
   assign local_write     = (state == ACCESS) && !frontend_access && cfg_write;
 
   // Sequence the access
-  // An APB reset seen in the middle of a front end transfer lets the transfer
-  // finish, because the front end answers every cfg_valid it has seen.
+  // An APB reset seen in the middle of a front end transfer withdraws it. The front end answers
+  // every cfg_valid it has seen within two cycles, except a weight write held behind a pending
+  // one, which could otherwise wait without bound and then end the first access after the reset.
   always_ff @(posedge core_clk) begin
     if (!top_rst_n) begin
       state       <= IDLE;
@@ -95,7 +102,7 @@
           end
         end
         FORWARD: begin
-          if (cfg_ready) begin
+          if (cfg_ready || !core_apb_rst_n) begin
             cfg_valid   <= 1'b0;
             acknowledge <= core_apb_rst_n;
             state       <= DONE;
@@ -139,10 +146,40 @@
     end else if (state == ACCESS) begin
       acknowledge_rdata <= local_rdata;
     end else if ((state == FORWARD) && cfg_ready) begin
-      acknowledge_rdata <= cfg_rdata;
+      acknowledge_rdata <= weight_access ? {16'd0, weight[cfg_addr[3:0]]} : cfg_rdata;
     end
   end
 
+  // Store each class's weights when the front end takes the write, any field with bit 7 set as 128
+  // The store follows cfg_ready in any state, because a withdrawn weight write that the front end
+  // still performed answers up to two cycles after cfg_valid falls, and the tiles will use it.
+  assign weight_written = {cfg_wdata[15], cfg_wdata[14:8] & {7{!cfg_wdata[15]}}, cfg_wdata[7], cfg_wdata[6:0] & {7{!cfg_wdata[7]}}};
+
+  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_weight
+    logic                     weight_clk;
+    logic                     weight_store;
+    logic [2*WEIGHT_BITS-1:0] weight_value;
+
+    assign weight_store = cfg_ready && cfg_write && weight_access && (cfg_addr[3:0] == 4'(class_index));
+
+    aca_clock_gate u_weight_gate (
+      .clk       (core_clk),
+      .enable    (weight_store || !top_rst_n),
+      .scan_en   (scan_en),
+      .gated_clk (weight_clk)
+    );
+
+    always_ff @(posedge weight_clk) begin
+      if (!top_rst_n) begin
+        weight_value <= {WEIGHT_FULL, WEIGHT_FULL};
+      end else begin
+        weight_value <= weight_written;
+      end
+    end
+
+    assign weight[class_index] = weight_value;
+  end
+
   // Write the control register
   always_ff @(posedge core_clk) begin
     if (!top_rst_n) begin
--- a/rtl/top/aca_top.sv
+++ b/rtl/top/aca_top.sv
@@ -146,6 +146,7 @@
   aca_core_registers u_core_registers (
     .core_clk          (core_clk),
     .top_rst_n         (top_rst_n),
+    .scan_en           (scan_en),
     .core_ready        (core_ready),
     .core_apb_rst_n    (core_apb_rst_n),
     .request           (request),
