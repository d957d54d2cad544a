Top tree stage of B0: leaves clustered within 20 um, and the tree builder's long wires split by buffer chains

--- a/flow/cts_top.tcl
+++ b/flow/cts_top.tcl
@@ -20,11 +20,100 @@
 puts "cts: [dict size $partitions] partition clock pins held off the tree"
 
 # Build the register tree in LVT buffers
+# Leaves span 20 um at most: on B0's placement that narrows the spread of the top's registers from 25.5 to
+# 17.3 ps at SS at the tree stage, against 40 um, and u_export.skid_data[27] from 16.3 to 10.8 ps after their mean
 repair_clock_inverters
 clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
   -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
-  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
+  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
   -distance_between_buffers 50 -repair_clock_nets
+
+# Split the long wires that the tree builder leaves
+# An export entry's 64 gated registers spread over the register file (39 x 111 um), and the builder's H-tree
+# hung sinks up to 118 um from their driver. Routed on M3 around the file, one such leaf reached 184 ps of slew
+# at TT against 60 (clean-1). Sinks more than 45 um from their driver go behind a chain of buffers, a stage
+# every 40 um at most, the last at the centre of the sinks within 20 um of the farthest one.
+proc tree_builder_net {net} {
+  set name [$net getName]
+  return [expr {[$net getSigType] eq "CLOCK" && [string match clknet_* $name] &&
+    ![regexp {^clknet_(trunk|delay|tap)_} $name]}]
+}
+proc iterm_point {iterm} {
+  lassign [$iterm getAvgXY] found x y
+  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
+}
+proc point_distance {a b} {
+  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
+}
+set ::split_index 0
+set split_nets [lmap net [$block getNets] {expr {[tree_builder_net $net] ? $net : [continue]}}]
+set split_stages 0
+set split_sinks 0
+foreach net $split_nets {
+  set driver ""
+  foreach iterm [$net getITerms] {
+    if {[$iterm isOutputSignal]} {
+      set driver $iterm
+    }
+  }
+  if {$driver eq ""} continue
+  set origin [iterm_point $driver]
+  set far {}
+  foreach iterm [$net getITerms] {
+    if {[$iterm isInputSignal] && [point_distance $origin [iterm_point $iterm]] > 45} {
+      lappend far [list $iterm [point_distance $origin [iterm_point $iterm]]]
+    }
+  }
+  set far [lsort -real -decreasing -index 1 $far]
+  while {[llength $far]} {
+    set seed [iterm_point [lindex $far 0 0]]
+    set group {}
+    set rest {}
+    foreach item $far {
+      if {[point_distance $seed [iterm_point [lindex $item 0]]] <= 20} {
+        lappend group [lindex $item 0]
+      } else {
+        lappend rest $item
+      }
+    }
+    set far $rest
+    set sum_x 0.0
+    set sum_y 0.0
+    foreach iterm $group {
+      lassign [iterm_point $iterm] x y
+      set sum_x [expr {$sum_x + $x}]
+      set sum_y [expr {$sum_y + $y}]
+    }
+    set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
+    set stages [expr {max(1, int(ceil([point_distance $origin $centre] / 40.0)))}]
+    set source $net
+    for {set stage 1} {$stage <= $stages} {incr stage} {
+      set master [expr {$stage == $stages && [llength $group] > 4 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
+      set index [incr ::split_index]
+      set buffer [odb::dbInst_create $block [$db findMaster $master] clkbuf_split_$index]
+      set output [odb::dbNet_create $block clknet_split_$index]
+      $output setSigType CLOCK
+      [$buffer findITerm A] connect $source
+      [$buffer findITerm Y] connect $output
+      set fraction [expr {double($stage) / $stages}]
+      set x [expr {[lindex $origin 0] + $fraction * ([lindex $centre 0] - [lindex $origin 0])}]
+      set y [expr {[lindex $origin 1] + $fraction * ([lindex $centre 1] - [lindex $origin 1])}]
+      $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
+      $buffer setPlacementStatus PLACED
+      set source $output
+      incr split_stages
+    }
+    foreach iterm $group {
+      $iterm disconnect
+      $iterm connect $source
+      incr split_sinks
+    }
+    puts [format "cts: %d sinks of %s, %.0f um from its driver, behind %d stages" [llength $group] [$net getName] \
+      [point_distance $origin $centre] $stages]
+  }
+}
+puts "cts: $split_sinks far sinks behind $split_stages split stages"
+global_connect
 detailed_placement
 estimate_parasitics -placement
 read_tree_constraints
