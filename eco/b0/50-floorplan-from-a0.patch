Floorplan of each level from A0's floorplan

--- a/Makefile
+++ b/Makefile
@@ -63,12 +63,17 @@
 
 synth-$(1): $(BUILD)/$(1)/1_synth.v
 
-# Floorplan: outline, pins, macros, taps
+# Floorplan: outline, pins, macros, taps, then the outline, pins and macro places of A0's floorplan
+# The level's own script saves 2_1_floorplan.odb, so its output is renamed before the comparison with A0,
+# which alone writes the target.
 $(BUILD)/$(1)/2_1_floorplan.digest: FORCE | $(BUILD)/$(1)/1_synth.v $$(call block_views,$(1))
-	$$(call digest,$(BUILD)/$(1)/1_synth.v flow/floorplan/$(1).tcl $(flow_files) $$(call settings_files,$(1)) $$(call sdc_files,$(1)) $$(call block_views,$(1)))
+	$$(call digest,$(BUILD)/$(1)/1_synth.v flow/floorplan/$(1).tcl flow/floorplan/from_a0.tcl $$(A0_ODB_$(1)) $(flow_files) $$(call settings_files,$(1)) $$(call sdc_files,$(1)) $$(call block_views,$(1)))
 
 $(BUILD)/$(1)/2_1_floorplan.odb: $(BUILD)/$(1)/2_1_floorplan.digest
+	@rm -f $$@ $(BUILD)/$(1)/2_1_floorplan_script.odb
 	$$(call stage,$(1),2_1_floorplan,flow/floorplan/$(1).tcl)
+	@mv $$@ $(BUILD)/$(1)/2_1_floorplan_script.odb
+	$$(call stage,$(1),2_1_from_a0,flow/floorplan/from_a0.tcl,ACA_A0_ODB=$$(A0_ODB_$(1)))
 
 floorplan-$(1): $(BUILD)/$(1)/2_1_floorplan.odb
 
