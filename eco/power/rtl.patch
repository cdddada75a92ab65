diff -ruN a/rtl/cal_histogram.sv b/rtl/cal_histogram.sv
--- a/rtl/cal_histogram.sv
+++ b/rtl/cal_histogram.sv
@@ -7,6 +7,7 @@
 (
   input  logic                     clk,
   input  logic                     rst_n,
+  input  logic                     scan_en,
 
   // pair from the lane selector
   input  logic                     pair_read,
@@ -199,43 +200,50 @@
   // Banks
   // --------------------------------------------------------------------------
 
+  // Each bank's clock is gated by its own enable inside the wrapper; scan_en
+  // holds the gates open in shift.
+
   logic [WORD_BITS-1:0] read_word  [BANKS];
   logic [WORD_BITS-1:0] write_word [BANKS];
 
   cdp_sram_256x128 u_bank0 (
-    .clk        (clk),
-    .enable     (bank_enable[0]),
-    .write      (bank_write_enable),
-    .address    (bank_address),
-    .write_data (write_word[0]),
-    .read_data  (read_word[0])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (bank_enable[0]),
+    .write       (bank_write_enable),
+    .address     (bank_address),
+    .write_data  (write_word[0]),
+    .read_data   (read_word[0])
   );
 
   cdp_sram_256x128 u_bank1 (
-    .clk        (clk),
-    .enable     (bank_enable[1]),
-    .write      (bank_write_enable),
-    .address    (bank_address),
-    .write_data (write_word[1]),
-    .read_data  (read_word[1])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (bank_enable[1]),
+    .write       (bank_write_enable),
+    .address     (bank_address),
+    .write_data  (write_word[1]),
+    .read_data   (read_word[1])
   );
 
   cdp_sram_256x128 u_bank2 (
-    .clk        (clk),
-    .enable     (bank_enable[2]),
-    .write      (bank_write_enable),
-    .address    (bank_address),
-    .write_data (write_word[2]),
-    .read_data  (read_word[2])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (bank_enable[2]),
+    .write       (bank_write_enable),
+    .address     (bank_address),
+    .write_data  (write_word[2]),
+    .read_data   (read_word[2])
   );
 
   cdp_sram_256x128 u_bank3 (
-    .clk        (clk),
-    .enable     (bank_enable[3]),
-    .write      (bank_write_enable),
-    .address    (bank_address),
-    .write_data (write_word[3]),
-    .read_data  (read_word[3])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (bank_enable[3]),
+    .write       (bank_write_enable),
+    .address     (bank_address),
+    .write_data  (write_word[3]),
+    .read_data   (read_word[3])
   );
 
   // --------------------------------------------------------------------------
diff -ruN a/rtl/cdp_channel.sv b/rtl/cdp_channel.sv
--- a/rtl/cdp_channel.sv
+++ b/rtl/cdp_channel.sv
@@ -240,6 +240,7 @@
     .LANES (LANES)
   ) u_correct (
     .clk             (core_clk),
+    .scan_en         (scan_en),
     .mode_std        (mode_std),
     .read_first      (read_first),
     .read_second     (read_second),
diff -ruN a/rtl/cdp_sram_256x128.sv b/rtl/cdp_sram_256x128.sv
--- a/rtl/cdp_sram_256x128.sv
+++ b/rtl/cdp_sram_256x128.sv
@@ -2,8 +2,17 @@
 // cdp_sram_256x128.sv : histogram SRAM wrapper
 // ============================================================================
 
+// The macro's clock passes a clock gate that opens only in a cycle with an
+// access, so the macro sees no clock edge while it is idle. The gate's
+// latch takes the enable while clk is low, and ce_in keeps the same enable
+// at the macro. An idle macro's output then holds the last word read, where
+// an ungated macro would take an edge with ce_in low; the design reads a
+// bank's output only in the cycle after a read. In shift, test_enable
+// (scan_en) holds the gate open, as at every gate that synthesis infers.
+
 module cdp_sram_256x128 (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
@@ -11,8 +20,17 @@
   output logic [127:0] read_data
 );
 
+  logic macro_clk;
+
+  cdp_icg u_gate (
+    .clk_in      (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .clk_out     (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff -ruN a/rtl/cdp_sram_256x32.sv b/rtl/cdp_sram_256x32.sv
--- a/rtl/cdp_sram_256x32.sv
+++ b/rtl/cdp_sram_256x32.sv
@@ -2,8 +2,17 @@
 // cdp_sram_256x32.sv : correction coefficient SRAM wrapper
 // ============================================================================
 
+// The macro's clock passes a clock gate that opens only in a cycle with an
+// access, so the macro sees no clock edge while it is idle. The gate's
+// latch takes the enable while clk is low, and ce_in keeps the same enable
+// at the macro. An idle macro's output then holds the last word read, where
+// an ungated macro would take an edge with ce_in low; the design reads a
+// bank's output only in the cycle after a read. In shift, test_enable
+// (scan_en) holds the gate open, as at every gate that synthesis infers.
+
 module cdp_sram_256x32 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -11,8 +20,17 @@
   output logic [31:0] read_data
 );
 
+  logic macro_clk;
+
+  cdp_icg u_gate (
+    .clk_in      (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .clk_out     (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff -ruN a/rtl/chan_correct.sv b/rtl/chan_correct.sv
--- a/rtl/chan_correct.sv
+++ b/rtl/chan_correct.sv
@@ -8,6 +8,7 @@
   parameter int LANES = 4
 ) (
   input  logic                   clk,
+  input  logic                   scan_en,
   input  logic                   mode_std,
 
   // Coefficient reads
@@ -88,40 +89,47 @@
   // Coefficient banks
   // ==========================================================================
 
+  // Each bank's clock is gated by its own enable inside the wrapper; scan_en
+  // holds the gates open in shift.
+
   cdp_sram_256x32 u_bank0 (
-    .clk        (clk),
-    .enable     (bank_enable[0]),
-    .write      (bank_write[0]),
-    .address    (bank_address[0]),
-    .write_data (write_data),
-    .read_data  (bank_data[0])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (bank_enable[0]),
+    .write       (bank_write[0]),
+    .address     (bank_address[0]),
+    .write_data  (write_data),
+    .read_data   (bank_data[0])
   );
 
   cdp_sram_256x32 u_bank1 (
-    .clk        (clk),
-    .enable     (bank_enable[1]),
-    .write      (bank_write[1]),
-    .address    (bank_address[1]),
-    .write_data (write_data),
-    .read_data  (bank_data[1])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (bank_enable[1]),
+    .write       (bank_write[1]),
+    .address     (bank_address[1]),
+    .write_data  (write_data),
+    .read_data   (bank_data[1])
   );
 
   cdp_sram_256x32 u_bank2 (
-    .clk        (clk),
-    .enable     (bank_enable[2]),
-    .write      (bank_write[2]),
-    .address    (bank_address[2]),
-    .write_data (write_data),
-    .read_data  (bank_data[2])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (bank_enable[2]),
+    .write       (bank_write[2]),
+    .address     (bank_address[2]),
+    .write_data  (write_data),
+    .read_data   (bank_data[2])
   );
 
   cdp_sram_256x32 u_bank3 (
-    .clk        (clk),
-    .enable     (bank_enable[3]),
-    .write      (bank_write[3]),
-    .address    (bank_address[3]),
-    .write_data (write_data),
-    .read_data  (bank_data[3])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (bank_enable[3]),
+    .write       (bank_write[3]),
+    .address     (bank_address[3]),
+    .write_data  (write_data),
+    .read_data   (bank_data[3])
   );
 
   // Bank of lane 0 for the words on the bank outputs
diff -ruN a/rtl/greiz_cdp.sv b/rtl/greiz_cdp.sv
--- a/rtl/greiz_cdp.sv
+++ b/rtl/greiz_cdp.sv
@@ -222,6 +222,7 @@
   cal_histogram u_cal_histogram (
     .clk                 (core_clk),
     .rst_n               (core_rst_n),
+    .scan_en             (scan_en),
     .pair_read           (pair_read),
     .pair_address        (pair_address),
     .reset_hit           (reset_hit),
