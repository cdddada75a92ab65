diff -ruN a/rtl/cal_engine.sv b/rtl/cal_engine.sv
--- a/rtl/cal_engine.sv	2026-12-28 22:15:57.716421909 +0000
+++ b/rtl/cal_engine.sv	2026-12-28 22:15:57.845683353 +0000
@@ -94,8 +94,9 @@
   assign column_start = (cal_base[15:10] != 6'd0) ? 13'h1000 : 13'(LANES * cal_base[9:0]) + 13'(select_lane);
   assign column_end   = address[8] | (column[12:10] != 3'd0);
 
-  // A lane longer than the window (LANES = 3) is valid only after the pass
-  // whose window reaches its last column, so no column reads an unloaded word.
+  // A pass whose window reaches or starts past the lane's last column
+  // validates the whole lane, so the first load after power-up must start at
+  // CAL_BASE = 0 (then 256 at LANES = 3) to leave no unloaded word live.
   assign lane_complete = column[12:10] != 3'd0;
 
   // --------------------------------------------------------------------------
diff -ruN a/rtl/cal_regs.sv b/rtl/cal_regs.sv
--- a/rtl/cal_regs.sv	2026-12-28 22:15:57.716610976 +0000
+++ b/rtl/cal_regs.sv	2026-12-28 22:15:57.846045450 +0000
@@ -134,7 +134,8 @@
   // --------------------------------------------------------------------------
 
   // A flag set in the cycle of its clearing write stays set, so no event is
-  // lost.
+  // lost. A read returns the flags with the events of its own cycle, so a
+  // command that leaves BUSY in that cycle already reads DONE.
   logic [5:1] status_flags;
   logic [5:1] status_events;
   logic [5:1] status_clear;
@@ -169,7 +170,7 @@
       REG_CAL_FRAMES:      read_value = cal_frames;
       REG_CAL_BASE:        read_value = cal_base;
       REG_CAL_THRESHOLD:   read_value = cal_threshold;
-      REG_CAL_STATUS:      read_value = {10'd0, status_flags, busy};
+      REG_CAL_STATUS:      read_value = {10'd0, status_flags | status_events, busy};
       REG_CAL_BAD_COLUMNS: read_value = {7'd0, bad_columns};
       REG_HIST_ADDR:       read_value = {3'd0, hist_address};
       REG_HIST_DATA:       read_value = hist_data_valid ? hist_data : 16'd0;
diff -ruN a/rtl/cdp_ring_node.sv b/rtl/cdp_ring_node.sv
--- a/rtl/cdp_ring_node.sv	2026-12-28 22:15:57.716895571 +0000
+++ b/rtl/cdp_ring_node.sv	2026-12-28 22:43:06.250747292 +0000
@@ -28,6 +28,8 @@
   logic                      req_synced;
   logic                      ack;
   logic                      ack_synced;
+  logic                      busy;
+  logic                      busy_synced;
   logic                      core_ready;
   logic                      ring_ready;
 
@@ -84,6 +86,12 @@
     .q   (ack_synced)
   );
 
+  cdp_sync u_sync_busy (
+    .clk (ring_clk),
+    .d   (busy),
+    .q   (busy_synced)
+  );
+
   cdp_sync u_sync_core_reset (
     .clk (ring_clk),
     .d   (core_rst_n),
@@ -112,11 +120,13 @@
   assign in_hop    = in_frame[RING_HOP_LSB +: RING_HOP_BITS];
   assign in_target = in_valid & ~in_done & (in_hop == '0);
 
-  // Frame for this node
+  // Frame for this node. A core reset aborts the frame only while the core
+  // side holds no access, since an access made before the reset keeps its
+  // acknowledge and the frame returns done.
   assign waiting      = hold_valid & ~hold_done;
   assign take         = in_target & ~hold_valid & core_ready;
   assign served       = waiting & req & ack_synced;
-  assign aborted      = waiting & ~core_ready;
+  assign aborted      = waiting & ~core_ready & ~busy_synced;
   assign timeout      = waiting & (wait_count == COUNT_BITS'(RING_TIMEOUT - 1));
   assign finish       = served | aborted | timeout;
   assign finish_error = aborted | (timeout & ~served);
@@ -160,13 +170,15 @@
   end
 
   // Request to the core. It rises a cycle after the frame is taken, so the
-  // held fields are settled before the core can see it. It waits for the
-  // acknowledge of an abandoned transfer to fall.
+  // held fields are settled before the core can see it. It rises only while
+  // the core side is idle, so that a transfer abandoned by a timeout is
+  // finished and its acknowledge has fallen before the next request, which
+  // the core side would otherwise take for the abandoned one's.
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       req <= 1'b0;
     end else begin
-      req <= waiting & ~finish & ~ack_synced;
+      req <= waiting & ~finish & ~ack_synced & (req | ~busy_synced);
     end
   end
 
@@ -209,7 +221,9 @@
   // ==========================================================================
 
   // Handshake states, one flop each: reg_req, capture and ack. A request is
-  // not started, and ack falls, once the ring reset is seen.
+  // not started, and ack falls, once the ring reset is seen. busy is 1 in
+  // every cycle that one of the three is, from a flop of its own, so that
+  // the ring side reads it through a synchronizer without a glitch.
   assign idle  = ~reg_req & ~capture & ~ack;
   assign start = idle & req_synced & ring_ready;
 
@@ -217,14 +231,21 @@
     if (!core_rst_n) begin
       reg_req <= 1'b0;
       capture <= 1'b0;
-      ack     <= 1'b0;
     end else begin
       reg_req <= start;
       capture <= reg_req;
-      ack     <= ring_ready & req_synced & (capture | ack);
     end
   end
 
+  // An access counts as made once the cycle after reg_req has ended out of
+  // the core reset, so that any command it starts has begun. ack then
+  // stays, with busy, until the request falls, whatever the core reset
+  // does, and the frame returns done. A reset before that drops it.
+  always_ff @(posedge core_clk) begin
+    ack  <= ring_ready & req_synced & ((capture & core_rst_n) | ack);
+    busy <= (core_rst_n & (start | reg_req)) | (ring_ready & req_synced & ((capture & core_rst_n) | ack));
+  end
+
   // Request fields, held by the ring side while req is high
   always_ff @(posedge core_clk) begin
     if (start) begin
