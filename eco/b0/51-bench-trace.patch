Model trace of the bench read from the B0 tree, since the bench runs from the project's root

--- a/tb/aca_tb.sv
+++ b/tb/aca_tb.sv
@@ -2339,9 +2339,9 @@
       trace_desc[i] = {124{1'b1}};
       trace_est[i] = 'x;
     end
-    $readmemh("tests/cases/model_trace.cfg.memh", trace_cfg);
-    $readmemh("tests/cases/model_trace.desc.memh", trace_desc);
-    $readmemh("tests/cases/model_trace.est.memh", trace_est);
+    $readmemh("build/b0/src/tests/cases/model_trace.cfg.memh", trace_cfg);
+    $readmemh("build/b0/src/tests/cases/model_trace.desc.memh", trace_desc);
+    $readmemh("build/b0/src/tests/cases/model_trace.est.memh", trace_est);
     count = 0;
     valid = 0;
     while (count < TRACE_MAX && trace_desc[count] !== {124{1'b1}}) begin
@@ -2349,7 +2349,7 @@
       count++;
     end
     $display("vectors: %0d trace cycles, %0d descriptors", count, valid);
-    if (valid == 0 || trace_cfg[8] === 'x) fail("model trace missing or empty in tests/cases");
+    if (valid == 0 || trace_cfg[8] === 'x) fail("model trace missing or empty in build/b0/src/tests/cases");
     bring_up();
     for (int r = 0; r < ROWS; r++) begin
       seeds[r] = trace_cfg[r][10:0];
