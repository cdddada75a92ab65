diff -ruN -x build -x '*.orig' -x __pycache__ base/tests/switch/cdp_probes_channel_ao22.svh work/tests/switch/cdp_probes_channel_ao22.svh
--- base/tests/switch/cdp_probes_channel_ao22.svh	1970-01-01 00:00:00.000000000 +0000
+++ work/tests/switch/cdp_probes_channel_ao22.svh	2026-12-26 18:06:38.631923526 +0000
@@ -0,0 +1,31 @@
+// ============================================================================
+// cdp_probes_channel_ao22.svh : mux probes, RTL top and 1.0 partitions
+// ============================================================================
+
+`define TOP_CORE_CLK   dut.u_clock_mux.core_clk
+`define TOP_RING_CLK   dut.u_clock_mux.ring_core_clk
+`define TOP_SELECT     dut.u_clock_mux.select_std
+
+// The routed netlist keeps the mux output nets and the MODE bit by name
+`define P0_CORE_CLK    dut.u_channel0.core_clk
+`define P0_RING_CLK    dut.u_channel0.ring_core_clk
+`define P0_SELECT      dut.u_channel0.mode_std
+
+`define P1_CORE_CLK    dut.u_channel1.core_clk
+`define P1_RING_CLK    dut.u_channel1.ring_core_clk
+`define P1_SELECT      dut.u_channel1.mode_std
+
+`define P2_CORE_CLK    dut.u_channel2.core_clk
+`define P2_RING_CLK    dut.u_channel2.ring_core_clk
+`define P2_SELECT      dut.u_channel2.mode_std
+
+`define P3_CORE_CLK    dut.u_channel3.core_clk
+`define P3_RING_CLK    dut.u_channel3.ring_core_clk
+`define P3_SELECT      dut.u_channel3.mode_std
+
+`define CHANNEL_CORE_CLK  dut.core_clk
+`define CHANNEL_RING_CLK  dut.ring_core_clk
+`define CHANNEL_SELECT    dut.mode_std
+
+`define CORRECTION_MEM(p, b) dut.u_channel``p``.u_correct_u_bank``b``_u_macro.mem
+`define HISTOGRAM_MEM(b)     dut.u_cal_histogram.u_bank``b``.u_macro.mem
diff -ruN -x build -x '*.orig' -x __pycache__ base/tests/switch/cdp_probes_channel_netlist.svh work/tests/switch/cdp_probes_channel_netlist.svh
--- base/tests/switch/cdp_probes_channel_netlist.svh	2026-12-26 17:00:00.242694904 +0000
+++ work/tests/switch/cdp_probes_channel_netlist.svh	2026-12-26 18:06:38.446725315 +0000
@@ -1,27 +1,33 @@
 // ============================================================================
-// cdp_probes_channel_netlist.svh : mux probes, RTL top and routed partitions
+// cdp_probes_channel_netlist.svh : mux probes, RTL top and ECO partitions
 // ============================================================================
 
 `define TOP_CORE_CLK   dut.u_clock_mux.core_clk
 `define TOP_RING_CLK   dut.u_clock_mux.ring_core_clk
 `define TOP_SELECT     dut.u_clock_mux.select_std
 
-// The routed netlist keeps the mux output nets and the MODE bit by name
+// The routed netlist keeps the core mux output net and the MODE bit by
+// name. The ring mux output is the OR2 of the ECO, named as Icarus sees it
+// once the escaped names are made plain.
 `define P0_CORE_CLK    dut.u_channel0.core_clk
-`define P0_RING_CLK    dut.u_channel0.ring_core_clk
+`define P0_RING_CLK    dut.u_channel0.u_clock_mux_u_ring_mux_u_combine.Y
 `define P0_SELECT      dut.u_channel0.mode_std
 
 `define P1_CORE_CLK    dut.u_channel1.core_clk
-`define P1_RING_CLK    dut.u_channel1.ring_core_clk
+`define P1_RING_CLK    dut.u_channel1.u_clock_mux_u_ring_mux_u_combine.Y
 `define P1_SELECT      dut.u_channel1.mode_std
 
 `define P2_CORE_CLK    dut.u_channel2.core_clk
-`define P2_RING_CLK    dut.u_channel2.ring_core_clk
+`define P2_RING_CLK    dut.u_channel2.u_clock_mux_u_ring_mux_u_combine.Y
 `define P2_SELECT      dut.u_channel2.mode_std
 
 `define P3_CORE_CLK    dut.u_channel3.core_clk
-`define P3_RING_CLK    dut.u_channel3.ring_core_clk
+`define P3_RING_CLK    dut.u_channel3.u_clock_mux_u_ring_mux_u_combine.Y
 `define P3_SELECT      dut.u_channel3.mode_std
 
+`define CHANNEL_CORE_CLK  dut.core_clk
+`define CHANNEL_RING_CLK  dut.u_clock_mux_u_ring_mux_u_combine.Y
+`define CHANNEL_SELECT    dut.mode_std
+
 `define CORRECTION_MEM(p, b) dut.u_channel``p``.u_correct_u_bank``b``_u_macro.mem
 `define HISTOGRAM_MEM(b)     dut.u_cal_histogram.u_bank``b``.u_macro.mem
diff -ruN -x build -x '*.orig' -x __pycache__ base/tests/switch/cdp_probes_rtl.svh work/tests/switch/cdp_probes_rtl.svh
--- base/tests/switch/cdp_probes_rtl.svh	2026-12-26 17:00:00.242759545 +0000
+++ work/tests/switch/cdp_probes_rtl.svh	2026-12-26 18:06:38.440722168 +0000
@@ -22,5 +22,9 @@
 `define P3_RING_CLK    dut.u_channel3.u_clock_mux.ring_core_clk
 `define P3_SELECT      dut.u_channel3.u_clock_mux.select_std
 
+`define CHANNEL_CORE_CLK  dut.core_clk
+`define CHANNEL_RING_CLK  dut.ring_core_clk
+`define CHANNEL_SELECT    dut.mode_std
+
 `define CORRECTION_MEM(p, b) dut.u_channel``p``.u_correct.u_bank``b``.u_macro.mem
 `define HISTOGRAM_MEM(b)     dut.u_cal_histogram.u_bank``b``.u_macro.mem
diff -ruN -x build -x '*.orig' -x __pycache__ base/tests/switch/cdp_switch_tb.sv work/tests/switch/cdp_switch_tb.sv
--- base/tests/switch/cdp_switch_tb.sv	2026-12-26 17:00:00.242812024 +0000
+++ work/tests/switch/cdp_switch_tb.sv	2026-12-26 18:07:25.785329778 +0000
@@ -80,16 +80,17 @@
   // from the change itself.
   for (genvar level = 0; level < LEVELS; level++) begin : g_level
     longint switch_ps;
+    longint ring_switch_ps;
 
     clock_monitor u_core_monitor (
       .clock  (core_clk[level]),
-      .source ({scan_clk, clk_std, clk_fast}),
+      .source ({ring_clk, scan_clk, clk_std, clk_fast}),
       .armed  (armed)
     );
 
     clock_monitor u_ring_monitor (
       .clock  (ring_clock[level]),
-      .source ({scan_clk, clk_std, clk_fast}),
+      .source ({ring_clk, scan_clk, clk_std, clk_fast}),
       .armed  (armed)
     );
 
@@ -107,9 +108,11 @@
   // A layout can drive part of a ring tree from a copy of the ring scan mux,
   // which is then watched as a mux output of its own.
 `ifdef TOP_RING_COPY_CLK
+  longint copy_switch_ps;
+
   clock_monitor #(.LABEL("top ring_core_clk copy")) u_copy_monitor (
     .clock  (`TOP_RING_COPY_CLK),
-    .source ({scan_clk, clk_std, clk_fast}),
+    .source ({ring_clk, scan_clk, clk_std, clk_fast}),
     .armed  (armed)
   );
 `endif
@@ -164,6 +167,21 @@
     join
   endtask
 
+  task automatic measure_ring(input int index, input longint limit_ps, input string name);
+    longint start;
+    start = $time;
+    fork
+      g_level[0].u_ring_monitor.measure_switch(index, start, limit_ps, name, g_level[0].ring_switch_ps);
+      g_level[1].u_ring_monitor.measure_switch(index, start, limit_ps, name, g_level[1].ring_switch_ps);
+      g_level[2].u_ring_monitor.measure_switch(index, start, limit_ps, name, g_level[2].ring_switch_ps);
+      g_level[3].u_ring_monitor.measure_switch(index, start, limit_ps, name, g_level[3].ring_switch_ps);
+      g_level[4].u_ring_monitor.measure_switch(index, start, limit_ps, name, g_level[4].ring_switch_ps);
+`ifdef TOP_RING_COPY_CLK
+      u_copy_monitor.measure_switch(index, start, limit_ps, name, copy_switch_ps);
+`endif
+    join
+  endtask
+
   task automatic set_monitor_limits(input longint window_ps, input longint tolerance_ps);
     g_level[0].u_core_monitor.source_window_ps = window_ps;
     g_level[1].u_core_monitor.source_window_ps = window_ps;
@@ -175,6 +193,20 @@
     g_level[2].u_core_monitor.tolerance_ps     = tolerance_ps;
     g_level[3].u_core_monitor.tolerance_ps     = tolerance_ps;
     g_level[4].u_core_monitor.tolerance_ps     = tolerance_ps;
+    g_level[0].u_ring_monitor.source_window_ps = window_ps;
+    g_level[1].u_ring_monitor.source_window_ps = window_ps;
+    g_level[2].u_ring_monitor.source_window_ps = window_ps;
+    g_level[3].u_ring_monitor.source_window_ps = window_ps;
+    g_level[4].u_ring_monitor.source_window_ps = window_ps;
+    g_level[0].u_ring_monitor.tolerance_ps     = tolerance_ps;
+    g_level[1].u_ring_monitor.tolerance_ps     = tolerance_ps;
+    g_level[2].u_ring_monitor.tolerance_ps     = tolerance_ps;
+    g_level[3].u_ring_monitor.tolerance_ps     = tolerance_ps;
+    g_level[4].u_ring_monitor.tolerance_ps     = tolerance_ps;
+`ifdef TOP_RING_COPY_CLK
+    u_copy_monitor.source_window_ps = window_ps;
+    u_copy_monitor.tolerance_ps     = tolerance_ps;
+`endif
   endtask
 
   // ==========================================================================
@@ -210,19 +242,30 @@
                        g_level[4].u_core_monitor.window_worst_switch,
                        g_level[4].u_core_monitor.window_switches));
     rows.push_back(row("top ring_core_clk", g_level[0].u_ring_monitor.window_min_high,
-                       g_level[0].u_ring_monitor.window_min_low, NONE, 0));
+                       g_level[0].u_ring_monitor.window_min_low,
+                       g_level[0].u_ring_monitor.window_worst_switch,
+                       g_level[0].u_ring_monitor.window_switches));
 `ifdef TOP_RING_COPY_CLK
     rows.push_back(row("top ring_core_clk copy", u_copy_monitor.window_min_high,
-                       u_copy_monitor.window_min_low, NONE, 0));
+                       u_copy_monitor.window_min_low, u_copy_monitor.window_worst_switch,
+                       u_copy_monitor.window_switches));
 `endif
     rows.push_back(row("p0 ring_core_clk", g_level[1].u_ring_monitor.window_min_high,
-                       g_level[1].u_ring_monitor.window_min_low, NONE, 0));
+                       g_level[1].u_ring_monitor.window_min_low,
+                       g_level[1].u_ring_monitor.window_worst_switch,
+                       g_level[1].u_ring_monitor.window_switches));
     rows.push_back(row("p1 ring_core_clk", g_level[2].u_ring_monitor.window_min_high,
-                       g_level[2].u_ring_monitor.window_min_low, NONE, 0));
+                       g_level[2].u_ring_monitor.window_min_low,
+                       g_level[2].u_ring_monitor.window_worst_switch,
+                       g_level[2].u_ring_monitor.window_switches));
     rows.push_back(row("p2 ring_core_clk", g_level[3].u_ring_monitor.window_min_high,
-                       g_level[3].u_ring_monitor.window_min_low, NONE, 0));
+                       g_level[3].u_ring_monitor.window_min_low,
+                       g_level[3].u_ring_monitor.window_worst_switch,
+                       g_level[3].u_ring_monitor.window_switches));
     rows.push_back(row("p3 ring_core_clk", g_level[4].u_ring_monitor.window_min_high,
-                       g_level[4].u_ring_monitor.window_min_low, NONE, 0));
+                       g_level[4].u_ring_monitor.window_min_low,
+                       g_level[4].u_ring_monitor.window_worst_switch,
+                       g_level[4].u_ring_monitor.window_switches));
   endtask
 
   function automatic int monitor_failures();
@@ -489,7 +532,7 @@
   // scan_mode changes offset_ps after a scan_clk rising edge, with rst_n
   // asserted and, where the sequence follows the specification, ring_rst_n
   // too. scan_en changes one scan_clk cycle earlier or later at the same
-  // offset. The switch is timed from the scan_mode change.
+  // offset. The switches of both clocks are timed from the scan_mode change.
   task automatic set_scan(input logic value, input longint offset_ps, input bit ring_reset,
                           input bit enable_first, input int index, input string name);
     @(posedge scan_clk);
@@ -505,6 +548,7 @@
     scan_mode = value;
     fork
       measure_all(index, SCAN_LIMIT_PS, name);
+      measure_ring(value ? SCAN : RING, SCAN_LIMIT_PS, value ? "scan_clk" : "ring_clk");
       begin
         if (!enable_first) begin
           @(posedge scan_clk);
@@ -527,6 +571,7 @@
   // entry and lags it on exit, or the other way round.
   task automatic scan_cycle(input longint entry_ps, input longint exit_ps, input bit ring_reset,
                             input bit enable_leads);
+    align_ring(1600);
     set_scan(1'b1, entry_ps, ring_reset, enable_leads, SCAN, "scan_clk");
 
     // shift, capture, shift
@@ -622,24 +667,47 @@
     armed = 1'b1;
     check_mode(1'b0);
 
-    run_traffic_switch();
-    run_pll_switch(0);
-    run_pll_switch(83);
-    run_pll_switch(191);
-    run_std_stop_start();
-    run_reset_stopped("reset_std_stopped_low", 1'b0);
-    run_scan("scan_enable_leads", 7100, 7100, 1'b0, 1'b1, 1'b1, 1'b1);
-    run_scan("scan_enable_lags", 7100, 7100, 1'b0, 1'b1, 1'b0, 1'b1);
-    run_scan("scan_standard_enable_leads", 8700, 7100, 1'b1, 1'b1, 1'b1, 1'b0);
-    run_scan_exit_sweep("scan_exit_ring_high", 1'b1);
-
-    // Outside the specification's conditions: clk_std stopped high, and
-    // scan_mode falling with ring_rst_n released
-    run_reset_stopped("reset_std_stopped_high", 1'b1);
-    run_scan("scan_from_standard", 8700, 2900, 1'b1, 1'b0, 1'b1, 1'b0);
-    run_scan_exit_sweep("scan_exit_after_edge", 1'b0);
+    if (selected("traffic_switch"))
+      run_traffic_switch();
+    if (selected("pll_switch_offset_0"))
+      run_pll_switch(0);
+    if (selected("pll_switch_offset_83"))
+      run_pll_switch(83);
+    if (selected("pll_switch_offset_191"))
+      run_pll_switch(191);
+    if (selected("std_stop_start"))
+      run_std_stop_start();
+    if (selected("reset_std_phase"))
+      run_reset_std_phase();
+    if (selected("reset_std_stopped_low"))
+      run_reset_stopped("reset_std_stopped_low", 1'b0);
+    if (selected("scan_enable_leads"))
+      run_scan("scan_enable_leads", 7100, 7100, 1'b0, 1'b1, 1'b1, 1'b1);
+    if (selected("scan_enable_lags"))
+      run_scan("scan_enable_lags", 7100, 7100, 1'b0, 1'b1, 1'b0, 1'b1);
+    if (selected("scan_standard_enable_leads"))
+      run_scan("scan_standard_enable_leads", 8700, 7100, 1'b1, 1'b1, 1'b1, 1'b0);
+    if (selected("scan_exit_ring_high"))
+      run_scan_exit_sweep("scan_exit_ring_high", 1'b1);
+    if (selected("scan_sweep_ring_phase"))
+      run_scan_ring_phase();
+    if (selected("scan_sweep_scan_phase"))
+      run_scan_clock_phase();
+    if (selected("scan_entry_fast_phase"))
+      run_scan_fast_phase();
+
+    // Outside the specification's conditions: clk_std stopped high, scan_clk
+    // stopped high at exit, and scan_mode falling with ring_rst_n released
+    if (selected("reset_std_stopped_high"))
+      run_reset_stopped("reset_std_stopped_high", 1'b1);
+    if (selected("scan_exit_scan_high"))
+      run_scan_stopped_high();
+    if (selected("scan_from_standard"))
+      run_scan("scan_from_standard", 8700, 2900, 1'b1, 1'b0, 1'b1, 1'b0);
+    if (selected("scan_exit_after_edge"))
+      run_scan_exit_sweep("scan_exit_after_edge", 1'b0);
 
-    report("cdp", monitor_failures() + bench_failures);
+    report("cdp", monitor_failures() + bench_failures + placement_failures);
   end
 
 endmodule
diff -ruN -x build -x '*.orig' -x __pycache__ base/tests/switch/channel_switch_tb.sv work/tests/switch/channel_switch_tb.sv
--- base/tests/switch/channel_switch_tb.sv	2026-12-26 17:00:00.242898435 +0000
+++ work/tests/switch/channel_switch_tb.sv	2026-12-26 18:07:25.784696581 +0000
@@ -54,10 +54,11 @@
     .tap_out_data    ()
   );
 
-  // The RTL and the routed netlist both keep these names.
-  wire core_clk      = dut.core_clk;
-  wire ring_core_clk = dut.ring_core_clk;
-  wire select_std    = dut.mode_std;
+  // The probe file names the mux outputs and the MODE bit of the RTL or of
+  // the routed netlist.
+  wire core_clk      = `CHANNEL_CORE_CLK;
+  wire ring_core_clk = `CHANNEL_RING_CLK;
+  wire select_std    = `CHANNEL_SELECT;
 
 `include "switch_scenarios.svh"
 
@@ -146,7 +147,7 @@
     check_mode(1'b0);
 
     run_scenarios();
-    report("channel", u_core_monitor.failures + u_ring_monitor.failures + bench_failures);
+    report("channel", u_core_monitor.failures + u_ring_monitor.failures + bench_failures + placement_failures);
   end
 
 endmodule
diff -ruN -x build -x '*.orig' -x __pycache__ base/tests/switch/clock_monitor.sv work/tests/switch/clock_monitor.sv
--- base/tests/switch/clock_monitor.sv	2026-12-26 17:00:00.242959971 +0000
+++ work/tests/switch/clock_monitor.sv	2026-12-26 18:05:25.935783521 +0000
@@ -8,7 +8,7 @@
   parameter LABEL = "clock"
 ) (
   input logic       clock,
-  input logic [2:0] source,
+  input logic [3:0] source,
   input logic       armed
 );
 
@@ -39,26 +39,27 @@
   int     failures            = 0;
 
   // --------------------------------------------------------------------------
-  // Source clocks (0 clk_fast, 1 clk_std, 2 scan_clk)
+  // Source clocks (0 clk_fast, 1 clk_std, 2 scan_clk, 3 ring_clk)
   // --------------------------------------------------------------------------
+  localparam int SOURCES = 4;
   localparam int HISTORY = 64;
 
-  longint source_rise    [0:2];
-  longint source_period  [0:2];
-  longint source_history [0:3*HISTORY-1];
-  int     source_head    [0:2];
+  longint source_rise    [0:SOURCES-1];
+  longint source_period  [0:SOURCES-1];
+  longint source_history [0:SOURCES*HISTORY-1];
+  int     source_head    [0:SOURCES-1];
 
   initial begin
-    for (int i = 0; i < 3; i++) begin
+    for (int i = 0; i < SOURCES; i++) begin
       source_rise[i]   = NONE;
       source_period[i] = NONE;
       source_head[i]   = 0;
     end
-    for (int i = 0; i < 3 * HISTORY; i++)
+    for (int i = 0; i < SOURCES * HISTORY; i++)
       source_history[i] = NONE;
   end
 
-  for (genvar i = 0; i < 3; i++) begin : g_source
+  for (genvar i = 0; i < SOURCES; i++) begin : g_source
     always @(posedge source[i]) begin
       if (source_rise[i] != NONE)
         source_period[i] = $time - source_rise[i];
diff -ruN -x build -x '*.orig' -x __pycache__ base/tests/switch/mux_switch_tb.sv work/tests/switch/mux_switch_tb.sv
--- base/tests/switch/mux_switch_tb.sv	2026-12-26 17:00:00.243069106 +0000
+++ work/tests/switch/mux_switch_tb.sv	2026-12-26 18:07:25.784292022 +0000
@@ -41,6 +41,9 @@
     .scan_clk      (scan_clk),
     .ring_clk      (ring_clk),
     .rst_n         (rst_n),
+`ifndef AO22_RING_MUX
+    .ring_rst_n    (ring_rst_n),
+`endif
     .scan_mode     (scan_mode),
     .select_std    (select_std),
     .core_clk      (core_clk),
@@ -111,12 +114,13 @@
 
     // power-up reset
     #(RESET_PS);
-    rst_n = 1'b1;
+    rst_n      = 1'b1;
+    ring_rst_n = 1'b1;
     #20000;
     armed = 1'b1;
 
     run_scenarios();
-    report("mux", u_core_monitor.failures + u_ring_monitor.failures);
+    report("mux", u_core_monitor.failures + u_ring_monitor.failures + placement_failures);
   end
 
 endmodule
diff -ruN -x build -x '*.orig' -x __pycache__ base/tests/switch/pending work/tests/switch/pending
--- base/tests/switch/pending	1970-01-01 00:00:00.000000000 +0000
+++ work/tests/switch/pending	2026-12-26 18:09:25.181299629 +0000
@@ -0,0 +1,2 @@
+switch_sim_stopped_high        clk_std stopped high while selected, outside the specification's conditions (reset_std_stopped_high): core_clk stays high at every mux and rst_n cannot bring clk_fast back, because the clock gate's latch is closed while its clock is high
+switch_sim_scan_stopped_high   scan_clk stopped high while scan_mode falls, outside the specification's conditions (scan_exit_scan_high): core_clk and ring_core_clk stay high at every mux until scan_clk falls, because both scan gate latches are closed, and the resets released meanwhile act on no clock edge
diff -ruN -x build -x '*.orig' -x __pycache__ base/tests/switch/pending_keys.txt work/tests/switch/pending_keys.txt
--- base/tests/switch/pending_keys.txt	2026-12-26 17:00:00.243119019 +0000
+++ work/tests/switch/pending_keys.txt	2026-12-26 18:07:13.159289934 +0000
@@ -2,6 +2,7 @@
 # pending_keys.txt : pending keys of the switch scenarios with known misses
 # ============================================================================
 reset_std_stopped_high    switch_sim_stopped_high
+scan_exit_scan_high       switch_sim_scan_stopped_high
 scan_from_standard        switch_sim_ring_mux
 scan_exit_after_edge      switch_sim_ring_mux
 scan_exit_ring_high       switch_sim_ring_mux_reset
diff -ruN -x build -x '*.orig' -x __pycache__ base/tests/switch/switch_monitor.svh work/tests/switch/switch_monitor.svh
--- base/tests/switch/switch_monitor.svh	2026-12-26 17:00:00.243273228 +0000
+++ work/tests/switch/switch_monitor.svh	2026-12-26 18:25:13.014817387 +0000
@@ -4,17 +4,20 @@
 
 // Included inside a bench module, which first sets OUTPUT_WIDTH (the column
 // of the output names) and WATCHDOG_PS, and gives begin_scenario,
-// end_scenario, enter_standard, measure_all and check_mode.
+// end_scenario, enter_standard, measure_all, measure_ring and check_mode.
 
   localparam int     FAST = 0;
   localparam int     STD  = 1;
   localparam int     SCAN = 2;
+  localparam int     RING = 3;
   localparam longint NONE = -1;
   localparam longint LONGEST_PS = 64'h7fff_ffff_ffff_ffff;
 
-  // Twelve cycles of the slower clock of each switch
+  // Twelve cycles of the slower clock of each switch. ring_clk and scan_clk
+  // share one period.
   localparam longint PLL_LIMIT_PS  = 15000;
   localparam longint SCAN_LIMIT_PS = 120000;
+  localparam longint SCAN_CYCLE_PS = 10000;
 
   localparam longint RESET_PS = 40000;
 
@@ -48,6 +51,47 @@
     u_std.hold_low = 1'b0;
   endtask
 
+  // Last ring_clk rising edge
+  longint ring_rise = NONE;
+
+  always @(posedge ring_clk)
+    ring_rise = $time;
+
+  // From here on ring_clk rises offset_ps after every scan_clk rising edge.
+  // Only a low phase of ring_clk is stretched.
+  task automatic align_ring(input longint offset_ps);
+    longint scan_rise;
+    longint shift;
+    @(posedge scan_clk);
+    scan_rise = $time;
+    @(posedge ring_clk);
+    shift = offset_ps - (longint'($time) - scan_rise);
+    u_ring.stretch_ps = (shift % SCAN_CYCLE_PS + SCAN_CYCLE_PS) % SCAN_CYCLE_PS;
+    repeat (2) @(posedge ring_clk);
+  endtask
+
+  // A sweep point that misses its planned phase fails the bench
+  int placement_failures = 0;
+
+  task automatic placement_failure(input string text);
+    placement_failures++;
+    $display("FAIL bench %0s at %0t ps", text, $time);
+  endtask
+
+  // ==========================================================================
+  // Scenario selection
+  // ==========================================================================
+
+  // +scenario=NAME runs that scenario alone, after the power-up reset.
+  string only_scenario = "";
+
+  initial
+    void'($value$plusargs("scenario=%s", only_scenario));
+
+  function automatic bit selected(input string name);
+    return only_scenario == "" || only_scenario == name;
+  endfunction
+
   // ==========================================================================
   // Common scenarios
   // ==========================================================================
@@ -75,6 +119,22 @@
     #20000;
   endtask
 
+  // rst_n asserts with clk_std selected and running, offset_ps after a
+  // clk_std rising edge, and clears the std enable without a clock.
+  task automatic run_reset_std_phase();
+    longint offsets [0:9];
+    offsets = '{1, 10, 30, 60, 300, 615, 635, 900, 1200, 1245};
+    begin_scenario("reset_std_phase");
+    for (int i = 0; i < 10; i++) begin
+      enter_standard();
+      @(posedge clk_std);
+      #(offsets[i]);
+      pulse_reset();
+    end
+    check_mode(1'b0);
+    end_scenario();
+  endtask
+
   // rst_n alone in standard mode with clk_std stopped at either level. Every
   // level must get clk_fast from the reset.
   task automatic run_reset_stopped(input string name, input bit stop_high);
@@ -91,6 +151,135 @@
     #20000;
     check_mode(1'b0);
     end_scenario();
+  endtask
+
+  // ==========================================================================
+  // Test entry and exit
+  // ==========================================================================
+
+  // scan_mode and scan_en change now, with both resets asserted, and the
+  // switch of both clocks is timed from the change. Both resets are released
+  // RESET_PS later, and a scan_clk held low for the exit runs again after
+  // the switches.
+  task automatic change_scan_mode(input logic value);
+    scan_mode = value;
+    scan_en   = value;
+    fork
+      measure_all(value ? SCAN : FAST, SCAN_LIMIT_PS, value ? "scan_clk" : "clk_fast");
+      measure_ring(value ? SCAN : RING, SCAN_LIMIT_PS, value ? "scan_clk" : "ring_clk");
+      begin
+        #(RESET_PS);
+        rst_n      = 1'b1;
+        ring_rst_n = 1'b1;
+      end
+    join
+    u_scan.hold_low = 1'b0;
+  endtask
+
+  // Both resets assert on a scan_clk rising edge, and scan_mode changes
+  // offset_ps later and ring_phase_ps after a ring_clk rising edge. An exit
+  // stops scan_clk low at its next fall, so its offset may count on past
+  // the rise that the stop holds back.
+  task automatic scan_change_at(input logic value, input longint offset_ps, input longint ring_phase_ps);
+    align_ring(((offset_ps - ring_phase_ps) % SCAN_CYCLE_PS + SCAN_CYCLE_PS) % SCAN_CYCLE_PS);
+    @(posedge scan_clk);
+    rst_n      = 1'b0;
+    ring_rst_n = 1'b0;
+    if (!value)
+      u_scan.hold_low = 1'b1;
+    #(offset_ps);
+    if ($time - ring_rise != ring_phase_ps)
+      placement_failure($sformatf("scan_mode change %0d ps after a ring_clk rise, %0d ps planned",
+                                  $time - ring_rise, ring_phase_ps));
+    change_scan_mode(value);
+  endtask
+
+  // One entry and one exit, each placed on both test clocks
+  task automatic scan_cycle_at(input longint entry_ps, input longint entry_ring_ps,
+                               input longint exit_ps, input longint exit_ring_ps);
+    scan_change_at(1'b1, entry_ps, entry_ring_ps);
+    repeat (4) @(posedge scan_clk);
+    scan_change_at(1'b0, exit_ps, exit_ring_ps);
+    #20000;
+  endtask
+
+  // Entry and exit swept over the ring_clk phase: just after its rise, high,
+  // around its fall, low and just before the next rise. scan_clk is low at
+  // entry, and held low from just after its fall at exit.
+  task automatic run_scan_ring_phase();
+    longint phases [0:9];
+    phases = '{1, 50, 2500, 4950, 4999, 5001, 5050, 7500, 9950, 9999};
+    begin_scenario("scan_sweep_ring_phase");
+    for (int i = 0; i < 10; i++)
+      scan_cycle_at(7500, phases[i], 5100, phases[i]);
+    check_mode(1'b0);
+    end_scenario();
+  endtask
+
+  // Entry and exit swept over the scan_clk phase, with ring_clk high. At
+  // entry scan_clk runs, and the change lands just after its rise, high,
+  // around its fall, low and just before the next rise. At exit scan_clk
+  // is held low, and the change lands from just after its fall to 15 ns
+  // later.
+  task automatic run_scan_clock_phase();
+    longint entry [0:9];
+    longint leave [0:9];
+    entry = '{1, 50, 2500, 4950, 4999, 5001, 5050, 7500, 9950, 9999};
+    leave = '{5001, 5050, 5500, 7500, 9950, 9999, 10001, 10050, 12500, 20000};
+    begin_scenario("scan_sweep_scan_phase");
+    for (int i = 0; i < 10; i++)
+      scan_cycle_at(entry[i], 2500, leave[i], 2500);
+    check_mode(1'b0);
+    end_scenario();
+  endtask
+
+  // Scan entry swept over the clk_fast phase. scan_mode rises offset_ps
+  // after a clk_fast rising edge and clears the fast enable without a clock.
+  task automatic run_scan_fast_phase();
+    longint offsets [0:9];
+    offsets = '{1, 10, 30, 60, 250, 490, 510, 750, 970, 995};
+    begin_scenario("scan_entry_fast_phase");
+    for (int i = 0; i < 10; i++) begin
+      @(posedge scan_clk);
+      rst_n      = 1'b0;
+      ring_rst_n = 1'b0;
+      #7000;
+      @(posedge clk_fast);
+      #(offsets[i]);
+      change_scan_mode(1'b1);
+      repeat (4) @(posedge scan_clk);
+      scan_change_at(1'b0, 5100, 2500);
+      #20000;
+    end
+    check_mode(1'b0);
+    end_scenario();
+  endtask
+
+  // scan_clk stops high before scan_mode falls, against the exit rule. The
+  // scan gate latches of both muxes stay closed, so both outputs stay high
+  // until scan_clk runs again, and the resets are released without a clock.
+  // Both resets are applied once more before the next scenario.
+  task automatic run_scan_stopped_high();
+    begin_scenario("scan_exit_scan_high");
+    scan_change_at(1'b1, 7500, 2500);
+    repeat (4) @(posedge scan_clk);
+    rst_n            = 1'b0;
+    ring_rst_n       = 1'b0;
+    u_scan.hold_high = 1'b1;
+    #7100;
+    change_scan_mode(1'b0);
+    u_scan.hold_high = 1'b0;
+    #20000;
+    check_mode(1'b0);
+
+    rst_n      = 1'b0;
+    ring_rst_n = 1'b0;
+    #(RESET_PS);
+    rst_n      = 1'b1;
+    ring_rst_n = 1'b1;
+    #20000;
+    check_mode(1'b0);
+    end_scenario();
   endtask
 
   // ==========================================================================
diff -ruN -x build -x '*.orig' -x __pycache__ base/tests/switch/switch_scenarios.svh work/tests/switch/switch_scenarios.svh
--- base/tests/switch/switch_scenarios.svh	2026-12-26 17:00:00.243407500 +0000
+++ work/tests/switch/switch_scenarios.svh	2026-12-26 18:06:21.113576479 +0000
@@ -12,16 +12,17 @@
   // ==========================================================================
 
   longint switch_ps;
+  longint ring_switch_ps;
 
   clock_monitor #(.LABEL("core_clk")) u_core_monitor (
     .clock  (core_clk),
-    .source ({scan_clk, clk_std, clk_fast}),
+    .source ({ring_clk, scan_clk, clk_std, clk_fast}),
     .armed  (armed)
   );
 
   clock_monitor #(.LABEL("ring_core_clk")) u_ring_monitor (
     .clock  (ring_core_clk),
-    .source ({scan_clk, clk_std, clk_fast}),
+    .source ({ring_clk, scan_clk, clk_std, clk_fast}),
     .armed  (armed)
   );
 
@@ -42,6 +43,10 @@
     u_core_monitor.measure_switch(index, $time, limit_ps, name, switch_ps);
   endtask
 
+  task automatic measure_ring(input int index, input longint limit_ps, input string name);
+    u_ring_monitor.measure_switch(index, $time, limit_ps, name, ring_switch_ps);
+  endtask
+
   task automatic begin_scenario(input string name);
     scenario = name;
     $display("scenario %0s at %0t ps", name, $time);
@@ -67,6 +72,8 @@
     longint offsets [0:5];
     offsets = '{0, 1, 37, 125, 199, 249};
     for (int i = 0; i < 6; i++) begin
+      if (!selected($sformatf("pll_switch_offset_%0d", offsets[i])))
+        continue;
       begin_scenario($sformatf("pll_switch_offset_%0d", offsets[i]));
       for (int cycle = 0; cycle < 5; cycle++) begin
         align_std(offsets[i]);
@@ -111,7 +118,7 @@
   // scan_mode changes offset_ps after a scan_clk rising edge, with rst_n
   // asserted and, where the sequence follows the specification, ring_rst_n
   // too. scan_en changes one scan_clk cycle earlier or later at the same
-  // offset. The switch is timed from the scan_mode change.
+  // offset. The switches of both clocks are timed from the scan_mode change.
   task automatic set_scan_mode(input logic value, input longint offset_ps, input bit ring_reset,
                                input bit enable_first, input int index, input string name);
     @(posedge scan_clk);
@@ -127,6 +134,7 @@
     scan_mode = value;
     fork
       measure_all(index, SCAN_LIMIT_PS, name);
+      measure_ring(value ? SCAN : RING, SCAN_LIMIT_PS, value ? "scan_clk" : "ring_clk");
       begin
         if (!enable_first) begin
           @(posedge scan_clk);
@@ -143,16 +151,16 @@
   endtask
 
   // The changes are placed at several points of the ring_clk and scan_clk
-  // cycles, since the ring scan mux is a plain mux. ring_clk rises 1.6 ns
-  // after scan_clk, so an exit 5.1 ns after a scan_clk rising edge meets
-  // ring_clk high just after scan_clk has fallen, and one 2.9 ns after it
-  // meets both high. scan_en leads scan_mode on entry and lags it on exit,
-  // or the other way round.
+  // cycles. ring_clk rises 1.6 ns after scan_clk, so an exit 5.1 ns after a
+  // scan_clk rising edge meets ring_clk high just after scan_clk has
+  // fallen, and one 2.9 ns after it meets both high. scan_en leads
+  // scan_mode on entry and lags it on exit, or the other way round.
   task automatic run_scan(input string name, input longint entry_ps, input longint exit_ps,
                           input bit from_std, input bit ring_reset, input bit enable_leads);
     begin_scenario(name);
     if (from_std)
       enter_standard();
+    align_ring(1600);
     set_scan_mode(1'b1, entry_ps, ring_reset, enable_leads, SCAN, "scan_clk");
 
     // shift, capture, shift
@@ -172,17 +180,37 @@
 
   task automatic run_scenarios();
     run_phase_sweep();
-    run_reset_running();
-    run_reset_stopped("reset_std_stopped_low", 1'b0);
-    run_std_stop_start();
-    run_scan("scan_enable_leads", 1300, 7100, 1'b0, 1'b1, 1'b1);
-    run_scan("scan_enable_lags", 1300, 7100, 1'b0, 1'b1, 1'b0);
-    run_scan("scan_standard_enable_leads", 8700, 7100, 1'b1, 1'b1, 1'b1);
-    run_scan("scan_exit_ring_high", 1300, 5100, 1'b0, 1'b1, 1'b0);
-
-    // Outside the specification's conditions: clk_std stopped high, and
-    // scan_mode falling with ring_rst_n released
-    run_reset_stopped("reset_std_stopped_high", 1'b1);
-    run_scan("scan_from_standard", 8700, 2900, 1'b1, 1'b0, 1'b1);
-    run_scan("scan_exit_after_edge", 1300, 5100, 1'b0, 1'b0, 1'b1);
+    if (selected("reset_in_standard"))
+      run_reset_running();
+    if (selected("reset_std_phase"))
+      run_reset_std_phase();
+    if (selected("reset_std_stopped_low"))
+      run_reset_stopped("reset_std_stopped_low", 1'b0);
+    if (selected("std_stop_start"))
+      run_std_stop_start();
+    if (selected("scan_enable_leads"))
+      run_scan("scan_enable_leads", 1300, 7100, 1'b0, 1'b1, 1'b1);
+    if (selected("scan_enable_lags"))
+      run_scan("scan_enable_lags", 1300, 7100, 1'b0, 1'b1, 1'b0);
+    if (selected("scan_standard_enable_leads"))
+      run_scan("scan_standard_enable_leads", 8700, 7100, 1'b1, 1'b1, 1'b1);
+    if (selected("scan_exit_ring_high"))
+      run_scan("scan_exit_ring_high", 1300, 5100, 1'b0, 1'b1, 1'b0);
+    if (selected("scan_sweep_ring_phase"))
+      run_scan_ring_phase();
+    if (selected("scan_sweep_scan_phase"))
+      run_scan_clock_phase();
+    if (selected("scan_entry_fast_phase"))
+      run_scan_fast_phase();
+
+    // Outside the specification's conditions: clk_std stopped high, scan_clk
+    // stopped high at exit, and scan_mode falling with ring_rst_n released
+    if (selected("reset_std_stopped_high"))
+      run_reset_stopped("reset_std_stopped_high", 1'b1);
+    if (selected("scan_exit_scan_high"))
+      run_scan_stopped_high();
+    if (selected("scan_from_standard"))
+      run_scan("scan_from_standard", 8700, 2900, 1'b1, 1'b0, 1'b1);
+    if (selected("scan_exit_after_edge"))
+      run_scan("scan_exit_after_edge", 1300, 5100, 1'b0, 1'b0, 1'b1);
   endtask
--- base/scripts/run_switch_sim.sh	2026-12-26 17:00:00.261971179 +0000
+++ work/scripts/run_switch_sim.sh	2026-12-26 19:38:55.692994882 +0000
@@ -9,14 +9,17 @@
   echo "usage: $0 [--bench mux|cdp|channel|all] [--replace FILE]... [--netlist FILE]..."
   echo "       [--channel-netlist FILE] [--sdf FILE] [--channel-sdf FILE] [--probes FILE]"
   echo "       [--window PS] [--tolerance PS] [--corner NAME] [--build DIR] [--time-limit S]"
-  echo "       [--pending FILE]"
+  echo "       [--pending FILE] [--scenario NAME] [--rtl DIR] [--ao22-ring-mux]"
   echo "A netlist run with SDF also gives --probes for the netlist's names, and"
   echo "--window and --tolerance wide enough for the insertion delay and its spread."
   echo "--channel-netlist keeps the top's RTL and takes cdp_channel from the netlist."
   echo "The whole routed hierarchy is --netlist TOP --netlist PARTITION with --sdf and --channel-sdf."
   echo "The channel bench switches one partition through its own ring node."
   echo "A failing scenario passes only if its key in tests/switch/pending_keys.txt"
-  echo "stands in the pending list, signoff/pending by default."
+  echo "stands in the pending list, tests/switch/pending by default."
+  echo "--scenario runs one scenario alone. --rtl reads the RTL from another folder."
+  echo "--ao22-ring-mux runs the benches on a design whose clock mux has the plain"
+  echo "AO22 ring scan mux of release 1.0 and no ring_rst_n input."
   exit 2
 }
 
@@ -36,7 +39,10 @@
 window=0
 tolerance=2
 corner=rtl
-pending=$root/signoff/pending
+pending=$root/tests/switch/pending
+rtl=$root/rtl
+scenario=""
+ao22_ring_mux=0
 
 while [ $# -gt 0 ]; do
   case $1 in
@@ -53,6 +59,9 @@
     --build)       build=$(realpath -m "$2"); shift 2 ;;
     --time-limit)  time_limit=$2; shift 2 ;;
     --pending)     pending=$(realpath -m "$2"); shift 2 ;;
+    --scenario)    scenario=$2; shift 2 ;;
+    --rtl)         rtl=$(realpath -m "$2"); shift 2 ;;
+    --ao22-ring-mux) ao22_ring_mux=1; shift ;;
     *)             usage ;;
   esac
 done
@@ -63,6 +72,7 @@
 keys=$root/tests/switch/pending_keys.txt
 [ -f "$pending" ] || { echo "FAIL pending list $pending not found"; exit 1; }
 [ -f "$keys" ] || { echo "FAIL scenario keys $keys not found"; exit 1; }
+[ -d "$rtl" ] || { echo "FAIL RTL folder $rtl not found"; exit 1; }
 
 # ----------------------------------------------------------------------------
 # Cell models
@@ -125,7 +135,7 @@
 
 # A file given with --replace stands in for the RTL file of the same name.
 rtl_file() {
-  echo "${replaced[$1]:-$root/rtl/$1}"
+  echo "${replaced[$1]:-$rtl/$1}"
 }
 
 design_files() {
@@ -138,10 +148,11 @@
       for name in cdp_icg.sv cdp_sync.sv cdp_sync_clear.sv cdp_clock_mux.sv; do
         rtl_file $name
       done
+      [ $ao22_ring_mux -eq 1 ] || rtl_file cdp_ring_mux.sv
       ;;
     cdp|channel)
       rtl_file cdp_pkg.sv
-      for file in "$root"/rtl/*.sv; do
+      for file in "$rtl"/*.sv; do
         case $(basename "$file") in
           cdp_pkg.sv) ;;
           cdp_channel.sv|chan_*.sv) [ -n "$channel_netlist" ] || rtl_file "$(basename "$file")" ;;
@@ -164,6 +175,9 @@
   local plusargs=(+source_window_ps=$window +tolerance_ps=$tolerance)
   mkdir -p "$dir"
 
+  [ -z "$scenario" ] || plusargs+=(+scenario=$scenario)
+  [ $ao22_ring_mux -eq 0 ] || flags+=(-DAO22_RING_MUX)
+
   if [ -n "$sdf" ] || [ -n "$channel_sdf" ]; then
     flags+=(-gspecify -ginterconnect -DSDF)
   fi
@@ -195,7 +209,7 @@
       ;;
     channel)
       files+=("${rams_models[@]}")
-      bench_files+=("$root/tests/switch/channel_switch_tb.sv")
+      bench_files+=("$probes" "$root/tests/switch/channel_switch_tb.sv")
       ;;
   esac
 
@@ -256,6 +270,7 @@
     in_table && NF >= 6 && ($1 in seen) { rows++; next }
     /^$/ { next }
     /^SWITCH PASS [a-z]+$/ { verdict = "PASS"; next }
+    verdict == "PASS" && /: \$finish called at [0-9]+ \(1ps\)$/ { next }
     /^SWITCH FAIL [a-z]+: [0-9]+ failures$/ { verdict = "FAIL"; next }
     /^FATAL: .*: switch simulation failed$/ { fatal = 1; next }
     fatal && /^ +Time: [0-9]+ +Scope: / { next }
--- base/scripts/run_switch_top.sh	2026-12-26 17:00:00.262035771 +0000
+++ work/scripts/run_switch_top.sh	2026-12-26 18:09:36.625059552 +0000
@@ -8,7 +8,9 @@
 usage() {
   echo "usage: $0 [--top-build DIR] [--partition-build DIR] [--out DIR]"
   echo "       [--pending FILE] [--phase-limit PS] [--switch-limit CYCLES] [--check-only]"
+  echo "       [--ao22-ring-mux]"
   echo "--check-only judges the logs of an earlier run in --out again."
+  echo "--ao22-ring-mux takes layouts with the plain AO22 ring scan mux of release 1.0."
   exit 2
 }
 
@@ -16,11 +18,12 @@
 top_build=$root/build/greiz_cdp
 partition_build=$root/build/cdp_channel
 out=$root/build/switchtop
-pending=$root/signoff/pending
+pending=$root/tests/switch/pending
 phase_limit_ps=450
 switch_limit_cycles=12
 check_only=0
-time_limit=5400
+ao22_ring_mux=0
+time_limit=7200
 corners="ss ff"
 
 while [ $# -gt 0 ]; do
@@ -32,6 +35,7 @@
     --phase-limit)     phase_limit_ps=$2; shift 2 ;;
     --switch-limit)    switch_limit_cycles=$2; shift 2 ;;
     --check-only)      check_only=1; shift ;;
+    --ao22-ring-mux)   ao22_ring_mux=1; shift ;;
     *)                 usage ;;
   esac
 done
@@ -80,14 +84,17 @@
   done
 
   # ----------------------------------------------------------------------------
-  # Mux probes of the routed top
+  # Mux probes of the routed hierarchy
   # ----------------------------------------------------------------------------
 
-  # The output nets of the top's OR3 and of every copy of its ring scan mux
-  # are found by instance name, and given as Icarus sees them after the
-  # netlist's escaped names are made plain.
+  # The output nets of the top's OR3 and of every copy of its ring mux
+  # output cell are found by instance name, and given as Icarus sees them
+  # after the netlist's escaped names are made plain. The ring mux output
+  # cell is the ECO's OR2, or the AO22 of release 1.0.
+  ring_cell=u_clock_mux/u_ring_mux/u_combine
+  [ $ao22_ring_mux -eq 0 ] || ring_cell=u_clock_mux/u_ring_mux
   probes=$out/cdp_probes_routed.svh
-  awk '
+  awk -v ring_cell="$ring_cell" -v ao22="$ao22_ring_mux" '
     function plain(name) {
       sub(/^\\/, "", name)
       gsub(/[^A-Za-z0-9_]/, "_", name)
@@ -98,8 +105,8 @@
       sub(/^\\/, "", instance)
       kind = ""
       if (instance == "u_clock_mux/u_combine") kind = "core"
-      else if (instance == "u_clock_mux/u_ring_mux") kind = "ring"
-      else if (instance ~ /^clone_[0-9]+_u_clock_mux\/u_ring_mux$/) kind = "copy"
+      else if (instance == ring_cell) kind = "ring"
+      else if (instance ~ /^clone_[0-9]+_/ && substr(instance, index(instance, "u_clock_mux")) == ring_cell) kind = "copy"
       else if (instance ~ /^clone_[0-9]+_u_clock_mux\/u_combine$/) kind = "core copy"
     }
     kind != "" && /\.Y\(/ {
@@ -124,7 +131,10 @@
       print "`define TOP_SELECT dut.mode_std"
       for (p = 0; p < 4; p++) {
         print "`define P" p "_CORE_CLK dut.u_channel" p ".core_clk"
-        print "`define P" p "_RING_CLK dut.u_channel" p ".ring_core_clk"
+        if (ao22)
+          print "`define P" p "_RING_CLK dut.u_channel" p ".ring_core_clk"
+        else
+          print "`define P" p "_RING_CLK dut.u_channel" p ".u_clock_mux_u_ring_mux_u_combine.Y"
         print "`define P" p "_SELECT dut.u_channel" p ".mode_std"
       }
       print "`define CORRECTION_MEM(p, b) dut.u_channel``p``.u_correct_u_bank``b``_u_macro.mem"
@@ -132,13 +142,18 @@
     }
   ' "$out/greiz_cdp.v" > "$probes" || { echo "FAIL mux probes of $out/greiz_cdp.v"; exit 1; }
 
-  # The MODE bits and the partitions' mux outputs are kept by name, and the
-  # bench watches one output of each partition mux.
+  # The MODE bits and the partitions' core mux output are kept by name, the
+  # ring mux output cell must stand under its own name, and the bench
+  # watches one output of each partition mux.
   grep -q "wire mode_std;" "$out/greiz_cdp.v" || { echo "FAIL no net mode_std in the top netlist"; exit 1; }
-  for net in core_clk ring_core_clk mode_std; do
+  for net in core_clk mode_std; do
     grep -q "wire $net;" "$out/cdp_channel.v" || { echo "FAIL no net $net in the partition netlist"; exit 1; }
   done
-  if grep -q -E "clone_[0-9]+_u_clock_mux/u_(ring_mux|combine) " "$out/cdp_channel.v"; then
+  if [ $ao22_ring_mux -eq 1 ]; then
+    grep -q "wire ring_core_clk;" "$out/cdp_channel.v" || { echo "FAIL no net ring_core_clk in the partition netlist"; exit 1; }
+  fi
+  grep -q -F " \\$ring_cell " "$out/cdp_channel.v" || { echo "FAIL no cell $ring_cell in the partition netlist"; exit 1; }
+  if grep -q -E "clone_[0-9]+_u_clock_mux/u_(ring_mux|combine|ring_mux/u_combine) " "$out/cdp_channel.v"; then
     echo "FAIL the partition netlist has a copy of a mux output cell, which the bench does not watch"
     exit 1
   fi
@@ -148,6 +163,8 @@
   # ----------------------------------------------------------------------------
 
   # One run per corner, both at once. Each takes its own folder under $out.
+  ring_mux_option=()
+  [ $ao22_ring_mux -eq 0 ] || ring_mux_option=(--ao22-ring-mux)
   sim_jobs=()
   for corner in $corners; do
     sdf_corner=$([ "$corner" = ss ] && echo slow || echo fast)
@@ -156,7 +173,8 @@
         --netlist "$out/greiz_cdp.v" --netlist "$out/cdp_channel.v" \
         --sdf "$out/greiz_cdp_$sdf_corner.sdf" --channel-sdf "$out/cdp_channel_$sdf_corner.sdf" \
         --probes "$probes" --window 400 --tolerance 5 --corner "$corner" --build "$out" \
-        --time-limit $time_limit > "$out/logs/switch_$corner.log" 2>&1 &
+        --pending "$pending" --time-limit $time_limit "${ring_mux_option[@]}" \
+        > "$out/logs/switch_$corner.log" 2>&1 &
     sim_jobs+=($!)
   done
   for job in "${sim_jobs[@]}"; do
@@ -176,8 +194,10 @@
 [ -n "$listed_scenarios" ] || { echo "FAIL no scenario keys in $keys"; exit 1; }
 
 expected_scenarios="traffic_switch pll_switch_offset_0 pll_switch_offset_83 pll_switch_offset_191
-std_stop_start reset_std_stopped_low scan_enable_leads scan_enable_lags scan_standard_enable_leads
-scan_exit_ring_high reset_std_stopped_high scan_from_standard scan_exit_after_edge"
+std_stop_start reset_std_phase reset_std_stopped_low scan_enable_leads scan_enable_lags
+scan_standard_enable_leads scan_exit_ring_high scan_sweep_ring_phase scan_sweep_scan_phase
+scan_entry_fast_phase reset_std_stopped_high scan_exit_scan_high scan_from_standard
+scan_exit_after_edge"
 
 status=0
 table=$out/switch_top_table.txt
