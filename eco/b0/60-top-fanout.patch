Top tree stage of B0: a fanout bound of 20 on the top's own nets ahead of the slew and load repair

--- a/flow/cts_top.tcl
+++ b/flow/cts_top.tcl
@@ -349,6 +349,11 @@
 detailed_placement
 estimate_parasitics -placement
 
+# Bound the fanout of the top's own nets
+# B0's register decode and stream handshake drove 36 to 93 loads spread over up to 30 x 45 um. The placement
+# estimate kept them inside the slew margin, and the routed trees reached 383 ps at the far loads (b0-top-1).
+set_max_fanout 20 [current_design]
+
 # Repair slew and load with a margin, which the partitions' pins need most
 # A partition's output may carry the 10 fF that it was signed off with, and the first buffer of a long net
 # can't always stand next to the pin. The margins leave room for the routed wire, which the placement
