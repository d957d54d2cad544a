Back end of B0: the swap ECO keeps a margin of 2 ps in the session's time unit, and takes, of the endpoints below it, the worst path that still holds an LVT cell

--- a/flow/eco.tcl
+++ b/flow/eco.tcl
@@ -53,17 +53,20 @@
 }
 
 # Swap the LVT cells of the worst setup paths to their SLVT twins
-# The twins share footprint and pins, so the routing stands and the parasitics stay valid. Each round takes
-# the worst path of any group at the slow corner, until setup meets a small margin. The launching flop may change too,
-# because a register-to-port path has little more than its clock-to-output; clock cells stay in LVT.
+# The twins share footprint and pins, so the routing stands and the parasitics stay valid. Each round takes,
+# of the endpoints below a small margin at the slow corner, the worst path that still holds an LVT cell, until no
+# path below the margin holds one. The launching flop may change too, because a register-to-port path has little
+# more than its clock-to-output; clock cells stay in LVT.
+# The margin is in the session's time unit, in which get_property gives a path's slack. Given as 2e-12 it was no
+# margin at all: in run clean-2 the B0 front end kept row2_ret_bytes[5] to g_return[2].bytes_held[5] at +0.17 ps,
+# and the sign-off, whose port budgets count from a register 0.4 ps later, read -0.23 ps there.
 set db [ord::get_db]
-set margin 2e-12
+set margin [sta::time_sta_ui 2e-12]
 set swapped {}
-for {set round 0} {$round < 100} {incr round} {
-  set ends [find_timing_paths -path_delay max -scenes [get_scenes slow] -group_path_count 1 -sort_by_slack]
-  if {![llength $ends] || [get_property [lindex $ends 0] slack] >= $margin} break
+proc swap_path {path} {
+  global db swapped
   set changed 0
-  foreach point [get_property [lindex $ends 0] points] {
+  foreach point [get_property $path points] {
     set pin [get_property $point pin]
     set inst [sta::sta_to_db_inst [$pin instance]]
     if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
@@ -76,6 +79,16 @@
     dict set swapped [$inst getName] $name
     incr changed
   }
+  return $changed
+}
+for {set round 0} {$round < 200} {incr round} {
+  set changed 0
+  foreach path [find_timing_paths -path_delay max -scenes [get_scenes slow] -group_path_count 100 \
+                  -endpoint_path_count 1 -sort_by_slack -slack_max $margin] {
+    if {[get_property $path slack] >= $margin} break
+    set changed [swap_path $path]
+    if {$changed} break
+  }
   if {!$changed} break
 }
 
