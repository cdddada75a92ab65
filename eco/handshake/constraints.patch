diff -ruN ca/constraints/cdp_crossings.tcl cb/constraints/cdp_crossings.tcl
--- a/constraints/cdp_crossings.tcl	2026-12-28 01:05:29.295833799 +0000
+++ b/constraints/cdp_crossings.tcl	2026-12-28 01:05:29.525497519 +0000
@@ -55,13 +55,14 @@
     set core_side [leaf_pins u_ring_node/u_sync_req/*u_stage1/D]
     lappend core_side {*}[leaf_pins u_ring_node/u_sync_ring_reset/*u_stage1/D]
     set ring_side [leaf_pins u_ring_node/u_sync_ack/*u_stage1/D]
+    lappend ring_side {*}[leaf_pins u_ring_node/u_sync_busy/*u_stage1/D]
     lappend ring_side {*}[leaf_pins u_ring_node/u_sync_core_reset/*u_stage1/D]
 
     # Request and ring-side reset into their core synchronizers
     set_max_delay -ignore_clock_latency $bound -from [get_clocks $ring] -to $core_side
     set_false_path -hold                       -from [get_clocks $ring] -to $core_side
 
-    # Acknowledge and core reset into their ring synchronizers
+    # Acknowledge, busy and core reset into their ring synchronizers
     set_max_delay -ignore_clock_latency $bound -from [get_clocks $core] -to $ring_side
     set_false_path -hold                       -from [get_clocks $core] -to $ring_side
 
