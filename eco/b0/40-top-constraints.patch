Top constraints of both modes without the case analysis on the tiles' upd_op[2], which operation 4 drives

--- a/constraints/func/aca_top.sdc
+++ b/constraints/func/aca_top.sdc
@@ -15,10 +15,6 @@
 set_case_analysis 0 [get_ports scan_en]
 set_case_analysis 0 [get_ports scan_mode]
 
-# Operation bit 2
-# Revision A0 issues no operation above 3, so the front end ties upd_op[2] low and the tiles' pins are constant
-set_case_analysis 0 [get_pins {u_tile*/upd_op[2]}]
-
 # Derates, drivers and loads
 source [file join [file dirname [info script]] .. shared.sdc]
 
--- a/constraints/shift/aca_top.sdc
+++ b/constraints/shift/aca_top.sdc
@@ -13,10 +13,6 @@
 set_case_analysis 1 [get_ports scan_en]
 set_case_analysis 1 [get_ports scan_mode]
 
-# Operation bit 2
-# Revision A0 issues no operation above 3, so the front end ties upd_op[2] low and the tiles' pins are constant
-set_case_analysis 0 [get_pins {u_tile*/upd_op[2]}]
-
 # Derates, drivers and loads
 source [file join [file dirname [info script]] .. shared.sdc]
 
