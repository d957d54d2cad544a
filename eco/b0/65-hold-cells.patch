Back end of B0: hold repair may use the kit's hold cells HB1xp67 to HB4xp67 first, where a level's settings allow them

--- a/flow/back_end.tcl
+++ b/flow/back_end.tcl
@@ -53,6 +53,22 @@
   set_propagated_clock [all_clocks]
 }
 
+# Repair hold, at the levels that allow it first with the kit's hold cells
+# The platform's dont-use list takes HB1xp67 to HB4xp67 out with the other weak cells. An HB4xp67 holds a light
+# load back about twice as long as a BUFx2 at 1.4 times its area: on the B0 front end's tree stage 500 of them
+# took the place of 1,256 buffers at the SRAM inputs, with their 50 ps hold, and the descriptor inputs. That
+# repair left some scan chain heads short (RSZ-0064), so buffers repair what is left. On the tile the hold
+# cells stopped at +3.2 ps at FF where buffers alone reach +8.7 ps, so the tile's settings leave them out.
+proc repair_hold {args} {
+  global settings level
+  if {[dict exists $settings $level hold_cells] && [setting hold_cells]} {
+    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
+    repair_timing -hold {*}$args
+    set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
+  }
+  repair_timing -hold {*}$args
+}
+
 # Let repair reach for SLVT, as placement does, where LVT could not close setup
 proc allow_slvt {} {
   unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
--- a/flow/cts.tcl
+++ b/flow/cts.tcl
@@ -170,13 +170,14 @@
 report_corners 4_cts_tree
 
 # Repair setup and hold at both corners, hold with a small margin
-repair_timing -setup_margin 10 -hold_margin 12 -repair_tns 100 -verbose
+repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
+repair_hold -hold_margin 12 -verbose
 detailed_placement
 estimate_parasitics -placement
 if {[sta::worst_slack_cmd max] < 0} {
   allow_slvt
   repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
-  repair_timing -hold -hold_margin 12 -verbose
+  repair_hold -hold_margin 12 -verbose
   detailed_placement
   estimate_parasitics -placement
 }
--- a/flow/cts_top.tcl
+++ b/flow/cts_top.tcl
@@ -562,13 +562,14 @@
 # Repair setup and hold at both corners, hold with a small margin
 # The scan links through the export entries take most of the hold buffers. B0's top needed more than the
 # resizer's default cap of 20% of the instances (RSZ-0060 at 3,924 buffers, with hold already met at +10 ps).
-repair_timing -setup_margin 10 -hold_margin 12 -repair_tns 100 -max_buffer_percent 40 -verbose
+repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
+repair_hold -hold_margin 12 -max_buffer_percent 40 -verbose
 detailed_placement
 estimate_parasitics -placement
 if {[sta::worst_slack_cmd max] < 0} {
   allow_slvt
   repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
-  repair_timing -hold -hold_margin 12 -max_buffer_percent 40 -verbose
+  repair_hold -hold_margin 12 -max_buffer_percent 40 -verbose
   detailed_placement
   estimate_parasitics -placement
 }
--- a/flow/global_route.tcl
+++ b/flow/global_route.tcl
@@ -26,7 +26,8 @@
 
 # Repair slew, capacitance, setup and hold on the global routes
 repair_design
-repair_timing -setup_margin 5 -hold_margin 12 -repair_tns 100 -verbose
+repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
+repair_hold -hold_margin 12 -verbose
 global_route -start_incremental
 detailed_placement
 global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt
@@ -34,7 +35,7 @@
 if {[sta::worst_slack_cmd max] < 0} {
   allow_slvt
   repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
-  repair_timing -hold -hold_margin 12 -verbose
+  repair_hold -hold_margin 12 -verbose
   global_route -start_incremental
   detailed_placement
   global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt
--- a/flow/shift_hold.tcl
+++ b/flow/shift_hold.tcl
@@ -12,7 +12,7 @@
 report_corners 4_2_shift_before shift
 
 # Repair hold on the chain links at both corners
-repair_timing -hold -hold_margin 12 -verbose
+repair_hold -hold_margin 12 -verbose
 detailed_placement
 check_placement -verbose
 estimate_parasitics -placement
