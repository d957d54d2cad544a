Settings of B0's partitions: the final utilization bound of 66%, the drop's 55% and A0's allowance of 11 points, and the front end's hold repair with hold cells

--- a/flow/settings/aca_frontend.tcl
+++ b/flow/settings/aca_frontend.tcl
@@ -7,10 +7,11 @@
 dict set settings aca_frontend width 52.326
 dict set settings aca_frontend height 96.12
 
-# Row halo around the SRAMs, placement density and the utilization that placement may reach
+# Row halo around the SRAMs and placement density, as in A0, and the final utilization of B0's larger logic
+# B0's drop fills 55% of A0's core where A0's RTL filled 51%, and keeps A0's 11 points for scan, tree and repair
 dict set settings aca_frontend halo 2.0
 dict set settings aca_frontend density 0.62
-dict set settings aca_frontend max_utilization 0.62
+dict set settings aca_frontend max_utilization 0.66
 
 # Pin edges by port pattern: side, then the span along it in um
 dict set pin_sides aca_frontend [list \
@@ -19,3 +20,6 @@
   upd_* south 20.0 52.326 \
   row* south 20.0 52.326 \
   * south 0 21.0]
+
+# Hold repair with the kit's hold cells first
+dict set settings aca_frontend hold_cells 1
--- a/flow/settings/aca_tile.tcl
+++ b/flow/settings/aca_tile.tcl
@@ -7,10 +7,11 @@
 dict set settings aca_tile width 85.644
 dict set settings aca_tile height 96.12
 
-# Row halo around the SRAMs, placement density and the utilization that placement may reach
+# Row halo around the SRAMs and placement density, as in A0, and the final utilization of B0's larger logic
+# B0's drop fills 55% of A0's core where A0's RTL filled 51%, and keeps A0's 11 points for scan, tree and repair
 dict set settings aca_tile halo 2.0
 dict set settings aca_tile density 0.62
-dict set settings aca_tile max_utilization 0.62
+dict set settings aca_tile max_utilization 0.66
 
 # Pin edges by port pattern: side, then the span along it in um
 dict set pin_sides aca_tile [list * west [expr {96.12 - 24.0}] 96.12]
