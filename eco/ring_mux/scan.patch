diff -ruN -x build -x '*.orig' -x __pycache__ base/tests/scan/scan_shift_tb.sv work/tests/scan/scan_shift_tb.sv
--- base/tests/scan/scan_shift_tb.sv	2026-12-26 17:00:00.242566323 +0000
+++ work/tests/scan/scan_shift_tb.sv	2026-12-26 18:03:32.099853049 +0000
@@ -49,11 +49,16 @@
       fork
         forever #(FAST_PERIOD / 2) clk_fast = ~clk_fast;
         forever #(STD_PERIOD / 2) clk_std = ~clk_std;
-        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
       join_none
     end
   end
 
+  // ring_clk runs while ring_rst_n is asserted, as test entry requires,
+  // because the ring scan mux leaves ring_clk only through its synchronizer.
+  initial begin
+    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
+  end
+
   initial begin
     #(SCAN_PERIOD / 2);
     forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
--- base/scripts/run_scan_shift.sh	2026-12-26 17:00:00.261913261 +0000
+++ work/scripts/run_scan_shift.sh	2026-12-26 21:33:52.050628844 +0000
@@ -97,8 +97,8 @@
 
 # The chain order is written when the chains are stitched and holds for every
 # later database of the level.
-export SCAN_ORDER_CDP_CHANNEL=$root/build/cdp_channel/scan_chains.txt
-export SCAN_ORDER_GREIZ_CDP=$root/build/greiz_cdp/scan_chains.txt
+export SCAN_ORDER_CDP_CHANNEL=${SCAN_ORDER_CDP_CHANNEL:-$root/build/cdp_channel/scan_chains.txt}
+export SCAN_ORDER_GREIZ_CDP=${SCAN_ORDER_GREIZ_CDP:-$root/build/greiz_cdp/scan_chains.txt}
 export SCAN_FOLDER=$build/netlists
 
 write_netlist() {
