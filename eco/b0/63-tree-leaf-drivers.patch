Top tree stage of B0: a leaf whose wire would slow the clock edge gets its driver at the median of its registers

--- a/flow/cts_top.tcl
+++ b/flow/cts_top.tcl
@@ -45,6 +45,72 @@
 proc point_distance {a b} {
   return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
 }
+
+# Bring a leaf's driver to its registers where the leaf's wire would slow the edge
+# The tree builder leaves a leaf's buffer at its H-tree branch point: in b0-top-3 the level-3 buffer of
+# u_export.g_entry[44] stood 28 um from the median of its 13 registers. The global router gives a net that
+# drives only registers the signal layers, so that leaf ran 80 um on M2 to M4 and reached 69 ps of slew at TT
+# against 60, while the branches above it ride M4 and up. Timed with M3's wire RC at SS, the leaves of
+# b0-top-3's tree stage read up to 59.6 ps, that leaf the worst and the next two 47.7 and 44.7 ps. A leaf over
+# 40 ps so timed gets its driver at the median of its sinks, if that lies more than 5 um away; the branch
+# above takes the extra wire on its upper layers, and the split below counts from the new place.
+proc leaf_driver {net} {
+  set driver ""
+  foreach iterm [$net getITerms] {
+    if {[$iterm isOutputSignal]} {
+      set driver $iterm
+    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
+      return ""
+    }
+  }
+  return $driver
+}
+proc sink_slew_ps {iterm} {
+  set name [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
+  set pin [get_pins -quiet $name]
+  if {$pin eq ""} {
+    error "cts: no timing pin for $name"
+  }
+  return [get_property $pin slew_max]
+}
+set_wire_rc -clock -layer M3
+read_tree_constraints
+estimate_parasitics -placement
+set moved_drivers 0
+foreach net [$block getNets] {
+  if {![tree_builder_net $net]} continue
+  set driver [leaf_driver $net]
+  if {$driver eq ""} continue
+  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
+  if {![llength $sinks]} continue
+  set slew [tcl::mathfunc::max {*}[lmap iterm $sinks {sink_slew_ps $iterm}]]
+  if {$slew <= 40} continue
+  set count [llength $sinks]
+  set xs [lsort -real [lmap iterm $sinks {lindex [iterm_point $iterm] 0}]]
+  set ys [lsort -real [lmap iterm $sinks {lindex [iterm_point $iterm] 1}]]
+  set low [expr {($count - 1) / 2}]
+  set high [expr {$count / 2}]
+  set median [list [expr {([lindex $xs $low] + [lindex $xs $high]) / 2.0}] \
+    [expr {([lindex $ys $low] + [lindex $ys $high]) / 2.0}]]
+  set origin [iterm_point $driver]
+  if {[point_distance $origin $median] <= 5} {
+    puts [format "cts: leaf %s at %.1f ps with M3's RC, its driver already at its sinks" [$net getName] $slew]
+    continue
+  }
+  set inst [$driver getInst]
+  set master [$inst getMaster]
+  set x [expr {[lindex $median 0] - [ord::dbu_to_microns [$master getWidth]] / 2.0}]
+  set y [expr {[lindex $median 1] - [ord::dbu_to_microns [$master getHeight]] / 2.0}]
+  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
+  $inst setPlacementStatus PLACED
+  incr moved_drivers
+  puts [format "cts: leaf %s at %.1f ps with M3's RC, its driver moved %.0f um to the median of its %d sinks" \
+    [$net getName] $slew [point_distance $origin $median] $count]
+}
+puts "cts: $moved_drivers leaf drivers moved to their sinks"
+set_back_end_rc
+estimate_parasitics -placement
+
 set ::split_index 0
 set split_nets [lmap net [$block getNets] {expr {[tree_builder_net $net] ? $net : [continue]}}]
 set split_stages 0
