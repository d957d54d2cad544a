Bank with the fraction bits, the class weight and inc(0) as the swept candidate

--- a/rtl/tile/aca_bank.sv
+++ b/rtl/tile/aca_bank.sv
@@ -10,13 +10,11 @@
   input  logic [1:0]                  read_enable,
   input  logic [6:0]                  read_address,
   input  logic [LENGTH_BITS-1:0]      amount3,
+  input  logic [WEIGHT_BITS-1:0]      weight3,
   input  logic [RANDOM_BITS-1:0]      random3,
 
   // Stages 4 to 6
   input  logic                        read_half4,
-  input  logic [LENGTH_BITS-1:0]      amount4,
-  input  logic [LENGTH_BITS-1:0]      amount5,
-  input  logic [LENGTH_BITS-1:0]      amount6,
   input  logic                        read_valid5,
   input  logic [4:2]                  forward5,
   input  logic                        same_word5,
@@ -44,12 +42,13 @@
   localparam int M = MANTISSA_BITS;
   localparam int E = EXPONENT_BITS;
 
-  // Compare value and rounding bits of this bank
-  logic [30:0]  compare3;
-  logic [B-1:0] rounding3;
-  logic [B-1:0] rounding4;
-  logic [B-1:0] rounding5;
-  logic [B-1:0] rounding6;
+  // Compare value, fraction and rounding bits of this bank
+  logic [30:0]              compare3;
+  logic [FRACTION_BITS-1:0] fraction3;
+  logic [B-1:0]             rounding3;
+  logic [B-1:0]             rounding4;
+  logic [B-1:0]             rounding5;
+  logic [B-1:0]             rounding6;
 
   always_comb begin
     for (int i = 0; i < 31; i++) begin
@@ -60,6 +59,9 @@
     end
   end
 
+  // The byte fraction mixes in the low bits, which follow the sequence number closely
+  assign fraction3 = PACKETS ? random3[15:9] : (random3[31:25] ^ random3[6:0]);
+
   always_ff @(posedge clk) begin
     rounding4 <= rounding3;
     rounding5 <= rounding4;
@@ -69,12 +71,14 @@
   // Increment table
   logic [M-1:0] increment5 [32];
 
-  aca_increment_table u_increment (
+  aca_increment_table #(
+    .PACKETS (PACKETS)
+  ) u_increment (
     .clk       (clk),
     .amount3   (amount3),
+    .weight3   (weight3),
     .compare3  (compare3),
-    .amount4   (amount4),
-    .amount5   (amount5),
+    .fraction3 (fraction3),
     .increment (increment5)
   );
 
@@ -191,12 +195,14 @@
   logic [M-1:0]         target6;
   logic [M-1:0]         increment6;
   logic [M-1:0]         increment_bumped6;
+  logic [M-1:0]         increment_swept6;
 
   always_ff @(posedge clk) begin
     word6             <= word_next;
     target6           <= word_next[M*int'(bucket5)+:M];
     increment6        <= increment5[candidate_exponent];
     increment_bumped6 <= increment_above5[candidate_exponent];
+    increment_swept6  <= increment5[0];
     sram_single       <= sram_used && single_error;
     sram_double       <= sram_used && double_error;
   end
@@ -222,7 +228,7 @@
     .target           (target6),
     .increment        (increment6),
     .increment_bumped (increment_bumped6),
-    .increment_swept  (amount6),
+    .increment_swept  (increment_swept6),
     .base_word        (base_word),
     .next_word        (next_word),
     .next_target      (next_target),
