Revision B0 identifier and the sizes of class weights and class thresholds

--- a/rtl/pkg/aca_pkg.sv
+++ b/rtl/pkg/aca_pkg.sv
@@ -27,10 +27,19 @@
   localparam logic [2:0] OP_INJECT = 3'd3;
   localparam logic [2:0] OP_WEIGHT = 3'd4;
 
+  // Class weights and class thresholds
+  localparam int         CLASSES           = 2 ** CLASS_BITS;
+  localparam int         WEIGHT_BITS       = 8;
+  localparam logic [7:0] WEIGHT_FULL       = 8'h80;
+  localparam int         FRACTION_BITS     = 7;
+  localparam int         PRODUCT_BITS      = LENGTH_BITS + FRACTION_BITS;
+  localparam int         CLASS_THRESH_LOW  = 9;
+  localparam int         CLASS_THRESH_BITS = ESTIMATE_BITS - CLASS_THRESH_LOW;
+
   // Post-reset SRAM clear
   localparam int CLEAR_CYCLES = 128;
 
   // Identification
-  localparam logic [31:0] BLOCK_ID = 32'h0ACA_00A0;
+  localparam logic [31:0] BLOCK_ID = 32'h0ACA_00B0;
 
 endpackage
