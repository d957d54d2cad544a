Bench runs forked from the main initial block, so that each run is a coroutine of its own and the bench compiles in minutes

--- a/tb/aca_tb.sv
+++ b/tb/aca_tb.sv
@@ -3613,35 +3613,38 @@
     if (rng_state == 0) rng_state = 32'h1;
     $display("%s: seed %0d, core period %0.3f ns", test_name, seed_value, core_period_ns);
     model_core_reset();
+    // Each run is forked so that Verilator makes it a coroutine of its own; inlined into this block, the runs
+    // make one C++ function of some 290,000 lines. no_inline_task would lose their writes to the design's
+    // inputs from Verilator's scheduling.
     case (test_name)
-      "workload":           run_workload();
-      "same_word":          run_same_word();
-      "saturate":           run_saturate();
-      "sweep_backpressure": run_sweep_backpressure();
-      "ecc":                run_ecc();
-      "heavy": begin
+      "workload":           fork run_workload(); join
+      "same_word":          fork run_same_word(); join
+      "saturate":           fork run_saturate(); join
+      "sweep_backpressure": fork run_sweep_backpressure(); join
+      "ecc":                fork run_ecc(); join
+      "heavy": fork begin
         run_heavy();
         run_b0_thresholds();
-      end
-      "registers": begin
+      end join
+      "registers": fork begin
         run_registers();
         run_b0_registers();
-      end
-      "reset_alone":        run_reset_alone();
-      "reset_together":     run_reset_together();
-      "reset_sweep": begin
+      end join
+      "reset_alone":        fork run_reset_alone(); join
+      "reset_together":     fork run_reset_together(); join
+      "reset_sweep": fork begin
         run_reset_sweep();
         run_b0_sweep_end();
-      end
-      "vectors": begin
+      end join
+      "vectors": fork begin
         $display("vectors: A0 trace at the reset weights and class thresholds, every return against it");
         trace_heavy = 1'b1;
         run_vectors();
         sweep_after_a0_trace();
         run_b0_trace("b0_weights", 1'b0);
         run_b0_trace("b0_weight_writes", 1'b1);
-      end
-      "scan":               run_scan();
+      end join
+      "scan":               fork run_scan(); join
       default:              fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(30);
