Partition tree stage of B0: a register that the tree builder leaves on a branch net goes down to the nearest leaf net below it

--- a/flow/cts.tcl
+++ b/flow/cts.tcl
@@ -52,6 +52,74 @@
   -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
   -distance_between_buffers 50 -repair_clock_nets
 
+# Move each register that the tree builder left on a branch net down to the nearest leaf net below it
+# Such a register sits a whole level ahead of its neighbours (a front-end port register 39 ps early at SS in
+# b0-frontend-1). Clock gates stay where the builder put them.
+proc clock_buffer {inst} {
+  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
+}
+
+proc leaf_nets_below {net} {
+  set leaves {}
+  set queue [list $net]
+  while {[llength $queue]} {
+    set queue [lassign $queue current]
+    set below {}
+    foreach iterm [$current getITerms] {
+      if {[$iterm isOutputSignal] || ![clock_buffer [$iterm getInst]]} continue
+      set output [[[$iterm getInst] findITerm Y] getNet]
+      if {$output ne "NULL"} {
+        lappend below $output
+      }
+    }
+    if {[llength $below]} {
+      lappend queue {*}$below
+    } elseif {$current ne $net} {
+      lappend leaves $current
+    }
+  }
+  return $leaves
+}
+
+set moved_registers 0
+foreach net [$block getNets] {
+  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
+  set registers {}
+  set buffers 0
+  foreach iterm [$net getITerms] {
+    if {[$iterm isOutputSignal]} continue
+    set inst [$iterm getInst]
+    if {[clock_buffer $inst]} {
+      incr buffers
+    } elseif {[$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
+      lappend registers $iterm
+    }
+  }
+  if {!$buffers || ![llength $registers]} continue
+  set leaves [leaf_nets_below $net]
+  foreach iterm $registers {
+    lassign [iterm_center $iterm] x y
+    set best ""
+    foreach leaf $leaves {
+      foreach driver [$leaf getITerms] {
+        if {![$driver isOutputSignal]} continue
+        lassign [[$driver getInst] getLocation] leaf_x leaf_y
+        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
+        if {$best eq "" || $distance < $best_distance} {
+          set best $leaf
+          set best_distance $distance
+        }
+      }
+    }
+    if {$best eq ""} continue
+    $iterm disconnect
+    $iterm connect $best
+    puts "cts: [[$iterm getInst] getName] moved from [$net getName] to [$best getName]"
+    incr moved_registers
+  }
+}
+puts "cts: $moved_registers registers moved from branch nets to leaf nets"
+
 # Give each SRAM a clock buffer of its own at its clock pins, driven from the net above the nearest leaf buffer
 # of the ungated register tree
 # An SRAM clock pin loads 25 fF, so hung on a leaf net it would make that leaf's flops late
