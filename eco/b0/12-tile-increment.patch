Weighted increment, with the product as two partial sums at edge 4 and the add, compare and increments at edge 5

--- a/rtl/tile/aca_increment_table.sv
+++ b/rtl/tile/aca_increment_table.sv
@@ -1,64 +1,182 @@
-// Stochastic increment for every exponent
+// Stochastic weighted increment for every exponent
 module aca_increment_table
   import aca_pkg::*;
-(
+#(
+  parameter bit PACKETS = 1'b0
+) (
   input  logic                     clk,
   input  logic [MANTISSA_BITS-1:0] amount3,
+  input  logic [WEIGHT_BITS-1:0]   weight3,
   input  logic [30:0]              compare3,
-  input  logic [MANTISSA_BITS-1:0] amount4,
-  input  logic [MANTISSA_BITS-1:0] amount5,
+  input  logic [FRACTION_BITS-1:0] fraction3,
   output logic [MANTISSA_BITS-1:0] increment [32]
 );
 
   localparam int M = MANTISSA_BITS;
+  localparam int F = FRACTION_BITS;
+  localparam int P = PRODUCT_BITS;
 
-  logic [31:1] below_next;
-  logic [31:1] below;
-  logic        below_full;
+  if (PACKETS) begin : g_packets
+    logic [31:1] below_next;
+    logic [31:1] below;
+    logic        counts_next;
+    logic        counts;
+    logic [31:0] value;
+
+    // Count the packet when the fraction bits lie below the weight
+    // The product of one packet is the weight, and a weight of 128 counts for any fraction.
+    assign counts_next = {1'b0, fraction3} < weight3;
+
+    // Keep the higher exponents only when their compare bits are all zero
+    for (genvar e = 1; e < 32; e++) begin : gen_below
+      assign below_next[e] = compare3[e-1:0] == '0;
+    end
 
-  // Compare the low e bits of the random value with the amount
-  assign below_full = compare3[M-1:0] < amount3;
+    always_ff @(posedge clk) begin
+      below  <= below_next;
+      counts <= counts_next;
+    end
 
-  for (genvar e = 1; e < M; e++) begin : gen_below_low
-    assign below_next[e] = compare3[e-1:0] < amount3[e-1:0];
-  end
+    // Join the two compares
+    always_ff @(posedge clk) begin
+      value <= {below & {31{counts}}, counts};
+    end
+
+    for (genvar e = 0; e < 32; e++) begin : gen_value
+      assign increment[e] = M'(value[e]);
+    end
 
-  assign below_next[M] = below_full;
+    logic unused_inputs;
 
-  for (genvar e = M + 1; e < 32; e++) begin : gen_below_high
-    assign below_next[e] = below_full && compare3[e-1:M] == '0;
-  end
+    assign unused_inputs = ^amount3;
 
-  always_ff @(posedge clk) begin
-    below <= below_next;
-  end
+  end else begin : g_bytes
+    logic [P-1:0]  rows [7];
+    logic [P-1:0]  sum1;
+    logic [P-1:0]  carry1;
+    logic [P-1:0]  sum2;
+    logic [P-1:0]  carry2;
+    logic [P-1:0]  sum3;
+    logic [P-1:0]  carry3;
+    logic [P-1:0]  sum4;
+    logic [P-1:0]  carry4;
+    logic [P-1:0]  product_sum_next;
+    logic [P-1:0]  product_carry_next;
+    logic [31:M+1] high_zero_next;
+
+    // Carry into every bit of a + b, from a Kogge-Stone network
+    function automatic logic [P:0] carries(
+      input logic [P-1:0] a,
+      input logic [P-1:0] b
+    );
+      logic [P-1:0] generated;
+      logic [P-1:0] propagated;
+      generated  = a & b;
+      propagated = a | b;
+      for (int distance = 1; distance < P; distance = distance * 2) begin
+        for (int i = P - 1; i >= distance; i--) begin
+          generated[i]  = generated[i] | (propagated[i] & generated[i-distance]);
+          propagated[i] = propagated[i] & propagated[i-distance];
+        end
+      end
+      carries = {generated, 1'b0};
+    endfunction
+
+    // Form the partial products of a x w
+    // A weight with bit 7 set is exactly 128, so its row shares row 0 with w[0].
+    always_comb begin
+      rows[0] = P'(amount3 & {M{weight3[0]}}) | (P'(amount3 & {M{weight3[7]}}) << 7);
+      for (int i = 1; i < 7; i++) begin
+        rows[i] = P'(amount3 & {M{weight3[i]}}) << i;
+      end
+    end
 
-  // Add the compare to the shifted amount
-  assign increment[0] = amount5;
+    // Reduce seven rows to two in four levels of carry-save adders
+    assign sum1   = rows[0] ^ rows[1] ^ rows[2];
+    assign carry1 = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
+    assign sum2   = rows[3] ^ rows[4] ^ rows[5];
+    assign carry2 = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
+
+    assign sum3   = sum1 ^ carry1 ^ sum2;
+    assign carry3 = ((sum1 & carry1) | (sum1 & sum2) | (carry1 & sum2)) << 1;
+
+    assign sum4   = sum3 ^ carry3 ^ carry2;
+    assign carry4 = ((sum3 & carry3) | (sum3 & carry2) | (carry3 & carry2)) << 1;
+
+    assign product_sum_next   = sum4 ^ carry4 ^ rows[6];
+    assign product_carry_next = ((sum4 & carry4) | (sum4 & rows[6]) | (carry4 & rows[6])) << 1;
+
+    // Flag the exponents whose compare bits above bit 13 are all zero
+    for (genvar e = M + 1; e < 32; e++) begin : gen_high_zero
+      assign high_zero_next[e] = compare3[e-1:M] == '0;
+    end
 
-  for (genvar e = 1; e < M; e++) begin : gen_low
-    logic [M-e:0] value;
+    // Register the partial sums and the random bits of stage 5 (edge 4)
+    logic [P-1:0]  product_sum;
+    logic [P-1:0]  product_carry;
+    logic [M-1:0]  compare4;
+    logic [F-1:0]  fraction4;
+    logic [31:M+1] high_zero;
 
     always_ff @(posedge clk) begin
-      value <= {1'b0, amount4[M-1:e]} + (M - e + 1)'(below[e]);
+      product_sum   <= product_sum_next;
+      product_carry <= product_carry_next;
+      compare4      <= compare3[M-1:0];
+      fraction4     <= fraction3;
+      high_zero     <= high_zero_next;
     end
 
-    assign increment[e] = M'(value);
-  end
+    // Add the partial sums
+    logic [P:0]   product_carries;
+    logic [P-1:0] product;
+
+    assign product_carries = carries(product_sum, product_carry);
+    assign product         = product_sum ^ product_carry ^ product_carries[P-1:0];
+
+    // Compare {r[e-1:0], f} with the low e+7 bits of the product
+    // The carry into bit e+7 of p + ~{r, f} is set exactly when the low e+7 bits of p exceed {r[e-1:0], f}.
+    // From exponent 15 on, p lies below 2**21, so the higher compare bits must be zero.
+    logic [P:0]  compare_carries;
+    logic [31:0] below;
 
-  // Only the compare remains once the amount is shifted out
-  logic [31:M] high_value;
+    assign compare_carries = carries(product, ~{compare4, fraction4});
 
-  always_ff @(posedge clk) begin
-    high_value <= below[31:M];
-  end
+    for (genvar e = 0; e <= M; e++) begin : gen_below_low
+      assign below[e] = compare_carries[e+F];
+    end
 
-  for (genvar e = M; e < 32; e++) begin : gen_high
-    assign increment[e] = M'(high_value[e]);
-  end
+    for (genvar e = M + 1; e < 32; e++) begin : gen_below_high
+      assign below[e] = compare_carries[P] && high_zero[e];
+    end
 
-  logic unused_amount;
+    // Add the compare to the product shifted by e + 7 (edge 5)
+    // The weighted amount itself never exceeds the amount, so inc(0) needs no carry out.
+    for (genvar e = 0; e < M; e++) begin : gen_low
+      localparam int WIDTH = (e == 0) ? M : M - e + 1;
+
+      logic [WIDTH-1:0] value;
+
+      always_ff @(posedge clk) begin
+        value <= WIDTH'(product[P-1:e+F]) + WIDTH'(below[e]);
+      end
 
-  assign unused_amount = amount4[0];
+      assign increment[e] = M'(value);
+    end
+
+    // Only the compare remains once the product is shifted out
+    logic [31:M] high_value;
+
+    always_ff @(posedge clk) begin
+      high_value <= below[31:M];
+    end
+
+    for (genvar e = M; e < 32; e++) begin : gen_high
+      assign increment[e] = M'(high_value[e]);
+    end
+
+    logic unused_carries;
+
+    assign unused_carries = ^{product_carries[P], compare_carries[F-1:0]};
+  end
 
 endmodule
