Top clock ECO of B0: after the hold ECO, the top's routed database gets a delay stage in each tile's branch, a smaller front-end tap and a leaf buffer for the register on a branch net (eco/b0/flow/clock_eco.tcl)

--- a/flow/back_end.mk
+++ b/flow/back_end.mk
@@ -20,6 +20,9 @@
 
 cts_script_aca_top := flow/cts_top.tcl
 
+# The top's clock ECO on the routed database, after the hold ECO (flow/clock_eco.tcl)
+clock_eco_aca_top := flow/clock_eco.tcl
+
 define back_end_rules
 # Clock tree and repair in functional mode, then hold repair in shift mode
 cts_script_$(1) ?= flow/cts.tcl
@@ -50,7 +53,7 @@
 # Repair what the extracted parasitics still miss in either mode: setup by threshold-voltage swaps, then hold
 # misses by delay buffers, whose nets are routed in an incremental pass
 $(BUILD)/$(1)/5_3_eco.digest: FORCE | $(BUILD)/$(1)/5_2_route.odb
-	$$(call digest,$(BUILD)/$(1)/5_2_route.odb flow/eco.tcl flow/eco_apply.tcl flow/hold_eco.tcl flow/hold_eco_apply.tcl $(back_end_files) $$(call settings_files,$(1)) $$(call sdc_files,$(1)))
+	$$(call digest,$(BUILD)/$(1)/5_2_route.odb flow/eco.tcl flow/eco_apply.tcl flow/hold_eco.tcl flow/hold_eco_apply.tcl $$(clock_eco_$(1)) $(back_end_files) $$(call settings_files,$(1)) $$(call sdc_files,$(1)))
 
 $(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/5_3_eco.digest
 	$$(call stage,$(1),5_3_eco_plan,flow/eco.tcl)
@@ -58,6 +61,7 @@
 	$$(call stage,$(1),5_3_hold_plan_func,flow/hold_eco.tcl,ACA_MODE=func)
 	$$(call stage,$(1),5_3_hold_plan_shift,flow/hold_eco.tcl,ACA_MODE=shift)
 	$$(call stage,$(1),5_3_hold,flow/hold_eco_apply.tcl)
+	$$(if $$(clock_eco_$(1)),$$(call stage,$(1),5_3_clock,$$(clock_eco_$(1))))
 
 eco-$(1): $(BUILD)/$(1)/5_3_eco.odb
 
