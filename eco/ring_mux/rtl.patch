diff -ruN -x build -x '*.orig' -x __pycache__ base/rtl/cdp_channel.sv work/rtl/cdp_channel.sv
--- base/rtl/cdp_channel.sv	2026-12-26 17:00:00.206350984 +0000
+++ work/rtl/cdp_channel.sv	2026-12-26 17:00:07.725021526 +0000
@@ -122,6 +122,7 @@
     .scan_clk      (scan_clk),
     .ring_clk      (ring_clk),
     .rst_n         (rst_n),
+    .ring_rst_n    (ring_rst_n),
     .scan_mode     (scan_mode),
     .select_std    (mode_std),
     .core_clk      (core_clk),
diff -ruN -x build -x '*.orig' -x __pycache__ base/rtl/cdp_clock_mux.sv work/rtl/cdp_clock_mux.sv
--- base/rtl/cdp_clock_mux.sv	2026-12-26 17:00:00.206407420 +0000
+++ work/rtl/cdp_clock_mux.sv	2026-12-26 17:00:07.724717175 +0000
@@ -8,6 +8,7 @@
   input  logic scan_clk,
   input  logic ring_clk,
   input  logic rst_n,
+  input  logic ring_rst_n,
   input  logic scan_mode,
   input  logic select_std,
   output logic core_clk,
@@ -31,7 +32,6 @@
   logic gated_fast;
   logic gated_std;
   logic gated_scan;
-  logic scan_mode_n;
 
   // ==========================================================================
   // Requests and clears
@@ -131,15 +131,12 @@
     .Y (core_clk)
   );
 
-  // scan_mode is static, so a plain mux serves the ring clock.
-  assign scan_mode_n = ~scan_mode;
-
-  AO22x2_ASAP7_75t_SL u_ring_mux (
-    .A1 (scan_clk),
-    .A2 (scan_mode),
-    .B1 (ring_clk),
-    .B2 (scan_mode_n),
-    .Y  (ring_core_clk)
+  cdp_ring_mux u_ring_mux (
+    .ring_clk      (ring_clk),
+    .scan_clk      (scan_clk),
+    .ring_rst_n    (ring_rst_n),
+    .scan_mode     (scan_mode),
+    .ring_core_clk (ring_core_clk)
   );
 
 endmodule
diff -ruN -x build -x '*.orig' -x __pycache__ base/rtl/cdp_ring_mux.sv work/rtl/cdp_ring_mux.sv
--- base/rtl/cdp_ring_mux.sv	1970-01-01 00:00:00.000000000 +0000
+++ work/rtl/cdp_ring_mux.sv	2026-12-26 18:59:11.558155894 +0000
@@ -0,0 +1,105 @@
+// ============================================================================
+// cdp_ring_mux.sv : glitch-free ring scan mux
+// ============================================================================
+
+module cdp_ring_mux (
+  input  logic ring_clk,
+  input  logic scan_clk,
+  input  logic ring_rst_n,
+  input  logic scan_mode,
+  output logic ring_core_clk
+);
+
+  logic request_ring;
+  logic request_scan;
+  logic clear_scan_n;
+  logic permit_ring;
+  logic permit_scan;
+  logic enable_ring;
+  logic enable_scan;
+  logic open_ring;
+  logic open_scan;
+  logic gated_ring;
+  logic gated_scan;
+
+  // ==========================================================================
+  // Requests and clears
+  // ==========================================================================
+
+  assign request_ring = ~scan_mode;
+  assign request_scan = scan_mode;
+
+  // ring_clk runs while ring_rst_n is asserted, so the ring side is switched
+  // only through its synchronizer and has no clear. The scan side is cleared
+  // without a clock while scan_mode is 0, so a stopped scan_clk cannot hold
+  // the ring clock after test. scan_clk is held low while scan_mode falls,
+  // so the clear lands while the scan gate latch is open and its output low.
+  assign clear_scan_n = ring_rst_n | scan_mode;
+
+  // Each input is admitted only after the other gate has taken a low enable
+  // while its own clock was low.
+  assign permit_ring = request_ring & ~enable_scan & ~open_scan;
+  assign permit_scan = request_scan & ~enable_ring & ~open_ring;
+
+  // ==========================================================================
+  // Enable synchronizers
+  // ==========================================================================
+
+  cdp_sync_clear u_sync_ring (
+    .clk     (ring_clk),
+    .clear_n (1'b1),
+    .d       (permit_ring),
+    .q       (enable_ring)
+  );
+
+  cdp_sync_clear u_sync_scan (
+    .clk     (scan_clk),
+    .clear_n (clear_scan_n),
+    .d       (permit_scan),
+    .q       (enable_scan)
+  );
+
+  // ==========================================================================
+  // Clock gates
+  // ==========================================================================
+
+  cdp_icg u_gate_ring (
+    .clk_in      (ring_clk),
+    .enable      (enable_ring),
+    .test_enable (1'b0),
+    .clk_out     (gated_ring)
+  );
+
+  cdp_icg u_gate_scan (
+    .clk_in      (scan_clk),
+    .enable      (enable_scan),
+    .test_enable (1'b0),
+    .clk_out     (gated_scan)
+  );
+
+  // Copies of the two gate latches. Where one clock runs well below the
+  // other, its high phase can outlast the other side's two-flop wait, so
+  // the other side also waits for the copy to take the low enable.
+  DLLx1_ASAP7_75t_SL u_open_ring (
+    .CLK (ring_clk),
+    .D   (enable_ring),
+    .Q   (open_ring)
+  );
+
+  DLLx1_ASAP7_75t_SL u_open_scan (
+    .CLK (scan_clk),
+    .D   (enable_scan),
+    .Q   (open_scan)
+  );
+
+  // ==========================================================================
+  // Clock output
+  // ==========================================================================
+
+  OR2x2_ASAP7_75t_SL u_combine (
+    .A (gated_ring),
+    .B (gated_scan),
+    .Y (ring_core_clk)
+  );
+
+endmodule
diff -ruN -x build -x '*.orig' -x __pycache__ base/rtl/greiz_cdp.sv work/rtl/greiz_cdp.sv
--- base/rtl/greiz_cdp.sv	2026-12-26 17:00:00.207259788 +0000
+++ work/rtl/greiz_cdp.sv	2026-12-26 17:00:07.725305869 +0000
@@ -60,6 +60,7 @@
     .scan_clk      (scan_clk),
     .ring_clk      (ring_clk),
     .rst_n         (rst_n),
+    .ring_rst_n    (ring_rst_n),
     .scan_mode     (scan_mode),
     .select_std    (mode_std),
     .core_clk      (core_clk),
