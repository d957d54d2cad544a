Top tree stage of B0: a leaf whose wire would slow the clock edge gets its driver at the median of its registers, and no split stage or moved driver stands in a channel between a partition and the die's edge

--- a/flow/cts_top.tcl
+++ b/flow/cts_top.tcl
@@ -45,6 +45,109 @@
 proc point_distance {a b} {
   return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
 }
+
+# Keep split stages and moved drivers out of the narrow channels between a partition and the die's edge
+# The front end stands 3.7 um inside the die's west edge. That channel has rows, and the placer puts a few export
+# registers in it, but its tracks on M5 and up are scarce: in the first global route of b0-top-4 the clock net
+# between two split stages in it went 290 um round the front end (49.6 fF, 194 ps to the next stage, setup
+# -429.5 ps at SS). A stage or a driver whose place falls in such a channel stands just outside the channel's end
+# nearest its own driver instead, and the leaf below it, routed on the signal layers, runs along the channel.
+set die [$block getDieArea]
+set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
+set edge_channels {}
+foreach inst [$block getInsts] {
+  if {![[$inst getMaster] isBlock]} continue
+  set box [$inst getBBox]
+  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
+  lassign $die_box dx0 dy0 dx1 dy1
+  if {$x0 - $dx0 < 5} { lappend edge_channels [list $dx0 $y0 $x0 $y1 vertical] }
+  if {$dx1 - $x1 < 5} { lappend edge_channels [list $x1 $y0 $dx1 $y1 vertical] }
+  if {$y0 - $dy0 < 5} { lappend edge_channels [list $x0 $dy0 $x1 $y0 horizontal] }
+  if {$dy1 - $y1 < 5} { lappend edge_channels [list $x0 $y1 $x1 $dy1 horizontal] }
+}
+puts "cts: [llength $edge_channels] channels under 5 um between a partition and the die's edge"
+proc channel_exit {origin point} {
+  lassign $origin ox oy
+  lassign $point px py
+  foreach channel $::edge_channels {
+    lassign $channel x0 y0 x1 y1 axis
+    if {$px < $x0 || $px > $x1 || $py < $y0 || $py > $y1} continue
+    if {$axis eq "vertical"} {
+      set y [expr {abs($oy - $y0) <= abs($oy - $y1) ? $y0 - 1.5 : $y1 + 1.5}]
+      return [list [expr {($x0 + $x1) / 2.0}] $y]
+    }
+    set x [expr {abs($ox - $x0) <= abs($ox - $x1) ? $x0 - 1.5 : $x1 + 1.5}]
+    return [list $x [expr {($y0 + $y1) / 2.0}]]
+  }
+  return $point
+}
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
+  set median [channel_exit $origin $median]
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
@@ -85,6 +188,7 @@
       set sum_y [expr {$sum_y + $y}]
     }
     set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
+    set centre [channel_exit $origin $centre]
     set stages [expr {max(1, int(ceil([point_distance $origin $centre] / 40.0)))}]
     set source $net
     for {set stage 1} {$stage <= $stages} {incr stage} {
