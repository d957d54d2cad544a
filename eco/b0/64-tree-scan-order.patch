Tree stages of B0: the scan chains are ordered by clock leaf once the leaves are final

--- a/flow/back_end.mk
+++ b/flow/back_end.mk
@@ -24,7 +24,7 @@
 # Clock tree and repair in functional mode, then hold repair in shift mode
 cts_script_$(1) ?= flow/cts.tcl
 $(BUILD)/$(1)/4_cts.digest: FORCE | $(BUILD)/$(1)/3_2_place.odb
-	$$(call digest,$(BUILD)/$(1)/3_2_place.odb $$(cts_script_$(1)) flow/shift_hold.tcl $(back_end_files) $$(call settings_files,$(1)) $$(call sdc_files,$(1)))
+	$$(call digest,$(BUILD)/$(1)/3_2_place.odb $$(cts_script_$(1)) flow/scan_order.tcl flow/shift_hold.tcl $(back_end_files) $$(call settings_files,$(1)) $$(call sdc_files,$(1)))
 
 $(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_cts.digest
 	$$(call stage,$(1),4_1_cts,$$(cts_script_$(1)))
--- a/flow/cts.tcl
+++ b/flow/cts.tcl
@@ -158,6 +158,9 @@
   puts "cts: [[$wclk getInst] getName] on [$buffer getName], beside [$best getName] on [$parent getName]"
   incr index
 }
+
+# Order the scan chains by clock leaf, now that the leaves are final
+source [file join [file dirname [info script]] scan_order.tcl]
 global_connect
 detailed_placement
 
--- a/flow/cts_top.tcl
+++ b/flow/cts_top.tcl
@@ -217,6 +217,9 @@
   }
 }
 puts "cts: $split_sinks far sinks behind $split_stages split stages"
+
+# Order the scan chains by clock leaf, now that the leaves are final
+source [file join [file dirname [info script]] scan_order.tcl]
 global_connect
 detailed_placement
 estimate_parasitics -placement
