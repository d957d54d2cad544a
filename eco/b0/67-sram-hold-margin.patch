Back end of B0: hold repair gives the SRAM inputs 6 ps more than its margin

--- a/flow/back_end.tcl
+++ b/flow/back_end.tcl
@@ -61,12 +61,30 @@
 # cells stopped at +3.2 ps at FF where buffers alone reach +8.7 ps, so the tile's settings leave them out.
 proc repair_hold {args} {
   global settings level
+
+  # Give the SRAM inputs 6 ps more
+  # Their 50 ps hold is met by long data paths, which detailed routing makes faster than the global routes:
+  # in b0-frontend-2 the SRAM inputs lost up to 7 ps after the hold repair of global routing, to +5.2 ps at FF.
+  set sram_clocks {}
+  foreach inst [[ord::get_db_block] getInsts] {
+    if {[string match fakeregfile* [[$inst getMaster] getName]]} {
+      foreach pin {wclk rclk} {
+        lappend sram_clocks [get_pins [string map {\\ ""} [$inst getName]]/$pin]
+      }
+    }
+  }
+  if {[llength $sram_clocks]} {
+    set_clock_uncertainty -hold 14 $sram_clocks
+  }
   if {[dict exists $settings $level hold_cells] && [setting hold_cells]} {
     unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
     repair_timing -hold {*}$args
     set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
   }
   repair_timing -hold {*}$args
+  if {[llength $sram_clocks]} {
+    unset_clock_uncertainty -hold $sram_clocks
+  }
 }
 
 # Let repair reach for SLVT, as placement does, where LVT could not close setup
