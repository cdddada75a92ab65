diff -ruN -x build -x '*.orig' -x __pycache__ base/constraints/cdp_crossings.tcl work/constraints/cdp_crossings.tcl
--- base/constraints/cdp_crossings.tcl	2026-12-26 17:00:00.217571885 +0000
+++ work/constraints/cdp_crossings.tcl	2026-12-26 18:03:04.886674921 +0000
@@ -30,6 +30,18 @@
 set_max_delay -ignore_clock_latency $bound -from [get_clocks {clk_fast clk_std}] -to $first_scan
 set_false_path -hold                       -from [get_clocks {clk_fast clk_std}] -to $first_scan
 
+# The ring mux's two chains sample each other's enable and latch copy.
+set first_ring      [leaf_pins u_clock_mux/u_ring_mux/u_sync_ring/u_stage1/D]
+set first_ring_scan [leaf_pins u_clock_mux/u_ring_mux/u_sync_scan/u_stage1/D]
+
+# scan_clk enable into the ring_clk chain
+set_max_delay -ignore_clock_latency $bound -from [get_clocks scan_clk] -to $first_ring
+set_false_path -hold                       -from [get_clocks scan_clk] -to $first_ring
+
+# ring_clk enable into the scan_clk chain
+set_max_delay -ignore_clock_latency $bound -from [get_clocks ring_clk] -to $first_ring_scan
+set_false_path -hold                       -from [get_clocks ring_clk] -to $first_ring_scan
+
 # ----------------------------------------------------------------------------
 # Ring node handshake
 # ----------------------------------------------------------------------------
diff -ruN -x build -x '*.orig' -x __pycache__ base/constraints/cdp_modes.tcl work/constraints/cdp_modes.tcl
--- base/constraints/cdp_modes.tcl	2026-12-26 17:00:00.217760218 +0000
+++ work/constraints/cdp_modes.tcl	2026-12-26 21:10:42.666145158 +0000
@@ -54,37 +54,60 @@
 }
 
 # ----------------------------------------------------------------------------
-# Test controls and ring clock mux
+# Ring scan mux
 # ----------------------------------------------------------------------------
 
+# The ring mux is built as the core mux with two inputs. The unused gate's
+# enable is held at 0 and its OR input disabled, as at the core mux.
+set ring_mux u_clock_mux/u_ring_mux
+
+switch $::sdc_mode {
+    fast -
+    standard -
+    flow {
+        # scan_clk gate closed, the ring mux passes ring_clk
+        set_case_analysis 0 [leaf_pins $ring_mux/u_gate_scan/u_cell/ENA]
+    }
+    shift -
+    capture {
+        # ring_clk gate closed, the ring mux passes scan_clk
+        set_case_analysis 0 [leaf_pins $ring_mux/u_gate_ring/u_cell/ENA]
+    }
+}
+
 switch $::sdc_mode {
     fast -
     standard {
-        # Functional modes: the ring mux passes ring_clk, chains are idle
+        # The closed scan_clk gate's OR2 input, for check_setup
+        set_disable_timing [leaf_pins $ring_mux/u_combine/B]
+    }
+    shift -
+    capture {
+        # The closed ring_clk gate's OR2 input, for check_setup
+        set_disable_timing [leaf_pins $ring_mux/u_combine/A]
+    }
+}
+
+# ----------------------------------------------------------------------------
+# Test controls
+# ----------------------------------------------------------------------------
+
+switch $::sdc_mode {
+    fast -
+    standard {
+        # Functional modes, chains idle
         set_case_analysis 0 [get_ports scan_mode]
         set_case_analysis 0 [get_ports scan_en]
-
-        # scan_mode is held at 0, so the ring mux does not pass scan_clk. Its
-        # scan_clk input is disabled for check_setup, as at the OR cell.
-        set_disable_timing [leaf_pins u_clock_mux/u_ring_mux/A1]
     }
     shift {
-        # Shift: the ring mux passes scan_clk, every chain shifts
+        # Shift, every chain shifts
         set_case_analysis 1 [get_ports scan_mode]
         set_case_analysis 1 [get_ports scan_en]
-
-        # scan_mode is held at 1, so the ring mux does not pass ring_clk. Its
-        # ring_clk input is disabled for check_setup, as at the OR cell.
-        set_disable_timing [leaf_pins u_clock_mux/u_ring_mux/B1]
     }
     capture {
-        # Capture: scan_clk runs the core and the ring side, chains are idle
+        # Capture, scan_clk runs the core and the ring side, chains idle
         set_case_analysis 1 [get_ports scan_mode]
         set_case_analysis 0 [get_ports scan_en]
-
-        # scan_mode is held at 1, so the ring mux does not pass ring_clk. Its
-        # ring_clk input is disabled for check_setup, as at the OR cell.
-        set_disable_timing [leaf_pins u_clock_mux/u_ring_mux/B1]
     }
     flow {
         # scan_mode is static and functional. scan_en is left free, so that
diff -ruN -x build -x '*.orig' -x __pycache__ base/constraints/greiz_cdp_flow.sdc work/constraints/greiz_cdp_flow.sdc
--- base/constraints/greiz_cdp_flow.sdc	2026-12-26 17:00:00.217966194 +0000
+++ work/constraints/greiz_cdp_flow.sdc	2026-12-26 18:03:08.502719924 +0000
@@ -19,6 +19,6 @@
 # Clock mux
 # ----------------------------------------------------------------------------
 
-# Repair leaves the ring scan mux alone. It once cloned it, and the copy
-# then read 2.7 ns of input slew (run T11).
-set_dont_touch [get_cells u_clock_mux/u_ring_mux]
+# Repair leaves the ring scan mux's output cell alone. It once cloned the
+# release 1.0 mux cell, and the copy then read 2.7 ns of input slew (run T11).
+set_dont_touch [get_cells u_clock_mux/u_ring_mux/u_combine]
