diff -ruN -x build -x '*.orig' -x __pycache__ base/tb/greiz_cdp_tb.sv work/tb/greiz_cdp_tb.sv
--- base/tb/greiz_cdp_tb.sv	2026-12-26 17:00:00.226363340 +0000
+++ work/tb/greiz_cdp_tb.sv	2026-12-26 18:26:35.545212942 +0000
@@ -114,6 +114,7 @@
   int    lanes;
   int    slots;
   string test_name;
+  string cases;
   int    seed;
   int    errors;
   logic  verbose;
@@ -130,6 +131,7 @@
 
   logic hold_fast;
   logic hold_std;
+  logic hold_scan;
   logic tick_std;
   wire  tick_clk = tick_std ? clk_std : clk_fast;
 
@@ -171,7 +173,7 @@
     scan_clk = 1'b0;
     #2.5;
     forever begin
-      scan_clk = 1'b1;
+      if (!hold_scan) scan_clk = 1'b1;
       #5.0;
       scan_clk = 1'b0;
       #5.0;
@@ -193,6 +195,8 @@
   endtask
 
   task automatic finish_bench();
+    if (spacing_pairs != 0)
+      $display("ABORT to DERIVE_LOAD: %0d pairs, at least %0d core cycles apart", spacing_pairs, spacing_least);
     $display("errors %0d", errors);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
@@ -464,6 +468,118 @@
                      ring_out_data, scan_mode ? "scan clock" : "ring clock"));
   end
 
+  // ==========================================================================
+  // ABORT to DERIVE_LOAD spacing
+  // ==========================================================================
+
+  // The divider has no abort input. A DERIVE_LOAD that reaches the engine
+  // less than ABORT_DERIVE_CYCLES core cycles after an ABORT can meet the
+  // aborted column's quotient, so every run bounds that spacing from the
+  // ports. An ABORT acts before its frame leaves the top's node, at least
+  // four ring cycles before ring_out, and a DERIVE_LOAD acts after its frame
+  // is sampled at ring_in. Cycles are counted on the slower functional core
+  // clock (clk_std), and one is taken off for the command register.
+`ifndef ABORT_DERIVE_CYCLES
+`define ABORT_DERIVE_CYCLES 15
+`endif
+
+  localparam logic [7:0] REG_ID          = 8'h00;
+  localparam logic [7:0] REG_MODE        = 8'h01;
+  localparam logic [7:0] REG_SCRATCH     = 8'h02;
+  localparam logic [7:0] REG_TABLE_VALID = 8'h0A;
+  localparam logic [7:0] REG_CAL_CTRL    = 8'h10;
+  localparam logic [7:0] REG_CAL_SELECT  = 8'h11;
+  localparam logic [7:0] REG_CAL_FRAMES  = 8'h12;
+  localparam logic [7:0] REG_CAL_THRESH  = 8'h14;
+  localparam logic [7:0] REG_CAL_STATUS  = 8'h15;
+  localparam logic [7:0] REG_CAL_BAD     = 8'h16;
+
+  localparam logic [15:0] CAL_CLEAR      = 16'h0001;
+  localparam logic [15:0] CAL_ACCUMULATE = 16'h0002;
+  localparam logic [15:0] CAL_DERIVE     = 16'h0004;
+  localparam logic [15:0] CAL_ABORT      = 16'h0008;
+
+  localparam real STD_PERIOD  = 1.25;
+  localparam real RING_PERIOD = 10.0;
+
+  realtime abort_acted;
+  logic    abort_known;
+  logic    abort_unknown;
+  int      abort_flight;
+  int      spacing_pairs;
+  int      spacing_least;
+  logic    random_busy;
+
+  function automatic logic control_write(input logic [31:0] frame);
+    return frame[29] && frame[28:26] == 3'd0 && frame[23:16] == REG_CAL_CTRL;
+  endfunction
+
+  task automatic control_entered(input logic [31:0] frame);
+    real period;
+    int  cycles;
+    if (frame[30] || !control_write(frame)) return;
+    if (frame[3]) begin
+      abort_flight++;
+    end else if (frame[2:0] == 3'b100 && (abort_known || abort_unknown || abort_flight != 0)) begin
+      if (abort_unknown || abort_flight != 0) begin
+        fail($sformatf("DERIVE_LOAD frame %h sent while an ABORT may still act", frame));
+      end else begin
+        period = scan_mode ? RING_PERIOD : STD_PERIOD;
+        cycles = int'($floor(($realtime - abort_acted) / period)) - 1;
+        spacing_pairs++;
+        if (cycles < spacing_least) spacing_least = cycles;
+        if (cycles < `ABORT_DERIVE_CYCLES)
+          fail($sformatf("DERIVE_LOAD %0d core cycles after an ABORT, below %0d", cycles,
+                         `ABORT_DERIVE_CYCLES));
+      end
+    end
+  endtask
+
+  // A served CAL_CTRL frame also ends an ABORT that timed out, since the
+  // node starts no request before the abandoned acknowledge has fallen.
+  task automatic control_returned(input logic [31:0] frame, input realtime launch);
+    if (!frame[30] || !control_write(frame)) return;
+    if (frame[3] && abort_flight != 0) begin
+      abort_flight--;
+      if (frame[31]) abort_unknown = 1'b1;
+    end
+    if (!frame[31] && abort_flight == 0 && (frame[3] || abort_unknown)) begin
+      abort_acted   = launch - 4.0 * RING_PERIOD;
+      abort_known   = 1'b1;
+      abort_unknown = 1'b0;
+    end
+  endtask
+
+  always @(posedge ring_clk) begin
+    if (monitor_on && !scan_mode && !random_busy && ring_rst_n && ring_in_valid) control_entered(ring_in_data);
+  end
+
+  always @(posedge scan_clk) begin
+    if (monitor_on && scan_mode && !random_busy && ring_rst_n && ring_in_valid) control_entered(ring_in_data);
+  end
+
+  always @(negedge ring_clk) begin
+    if (monitor_on && ring_out_valid) control_returned(ring_out_data, scan_mode ? scan_edge : ring_edge);
+  end
+
+  // rst_n drops an ABORT in flight and idles the engine. ring_rst_n loses the
+  // frame, and an ABORT that the core had started acts within a ring cycle.
+  always @(negedge rst_n) begin
+    abort_known   = 1'b0;
+    abort_unknown = 1'b0;
+    abort_flight  = 0;
+    random_busy   = 1'b0;
+  end
+
+  always @(negedge ring_rst_n) begin
+    if (abort_flight != 0 || abort_unknown) begin
+      abort_acted = $realtime + RING_PERIOD;
+      abort_known = 1'b1;
+    end
+    abort_unknown = 1'b0;
+    abort_flight  = 0;
+  end
+
   task automatic ring_send(input logic [31:0] frame, input logic now);
     if (!now) @(negedge ring_clk);
     ring_in_valid = 1'b1;
@@ -615,13 +731,25 @@
     if (which[1]) ring_rst_n = 1'b1;
   endtask
 
-  // scan_mode changes only while both resets are asserted.
-  task automatic set_scan_mode(input logic value);
+  // scan_mode changes only while both resets are asserted, and scan_clk is
+  // held low while it falls. scan_clk then stays stopped until the next test
+  // entry, so the ring must run on ring_clk without any scan_clk edge.
+  task automatic set_scan_mode(input logic value, input real phase);
     @(negedge ring_clk);
     rst_n      = 1'b0;
     ring_rst_n = 1'b0;
     #50.0;
-    scan_mode  = value;
+    if (value) begin
+      hold_scan = 1'b0;
+    end else begin
+      hold_scan = 1'b1;
+      if (scan_clk) @(negedge scan_clk);
+    end
+
+    @(posedge ring_clk);
+    #(phase);
+    scan_mode = value;
+
     #50.0;
     @(negedge ring_clk);
     rst_n      = 1'b1;
@@ -643,9 +771,12 @@
   // Random start state
   // ==========================================================================
 
+  // The frames do not wait for each other, so the spacing bound is left out
+  // until the reset that follows.
   task automatic random_traffic(input int cycles);
     logic [7:0] addresses [12];
     addresses = '{8'h01, 8'h02, 8'h04, 8'h05, 8'h06, 8'h07, 8'h09, 8'h10, 8'h11, 8'h12, 8'h13, 8'h17};
+    random_busy = 1'b1;
     fork
       begin
         for (int i = 0; i < cycles; i++) begin
@@ -716,6 +847,175 @@
   endtask
 
   // ==========================================================================
+  // Ring helpers of the built-in tests
+  // ==========================================================================
+
+  function automatic logic [31:0] ring_frame(input logic write, input int level, input logic [7:0] address,
+                                             input logic [15:0] data);
+    return {2'b00, write, 3'(level), 2'b00, address, data};
+  endfunction
+
+  function automatic logic [31:0] served(input logic [31:0] frame);
+    return {frame[31], 1'b1, frame[29], 3'd0, frame[25:0]};
+  endfunction
+
+  task automatic ring_write(input int level, input logic [7:0] address, input logic [15:0] data);
+    logic [31:0] frame;
+    frame = ring_frame(1'b1, level, address, data);
+    ring_access(24'd0, frame, served(frame), '1);
+  endtask
+
+  task automatic ring_read(input int level, input logic [7:0] address, input logic [15:0] value,
+                           input logic [15:0] mask);
+    logic [31:0] frame;
+    logic [31:0] want;
+    frame = ring_frame(1'b0, level, address, 16'd0);
+    want  = served(frame);
+    ring_access(24'd0, frame, {want[31:16], value}, {16'hFFFF, mask});
+  endtask
+
+  task automatic read_identities();
+    ring_read(0, REG_ID, 16'hC0D0, 16'hFFFF);
+    for (int level = 1; level < 5; level++) ring_read(level, REG_ID, 16'hC0C1, 16'hFFFF);
+  endtask
+
+  task automatic release_resets();
+    #100.0;
+    @(negedge ring_clk);
+    rst_n      = 1'b1;
+    ring_rst_n = 1'b1;
+    #100.0;
+  endtask
+
+  // ==========================================================================
+  // Test: ring scan mux
+  // ==========================================================================
+
+  // Scan entry and exit by the test rules, with scan_mode changing at each
+  // nanosecond of the ring_clk period. The ring must answer on scan_clk in
+  // test and on ring_clk after it, with scan_clk stopped, in as many ring
+  // cycles as before the first entry. The first frame after each change is
+  // sampled at the third ring_clk edge after the resets rise, the first that
+  // the reset synchronizers let through.
+  task automatic test_ring_mux();
+    logic [31:0] pass;
+    logic [31:0] passed;
+    real         phase;
+
+    release_resets();
+    pass   = ring_frame(1'b0, 7, REG_ID, 16'd0);
+    passed = ring_frame(1'b0, 2, REG_ID, 16'd0);
+    read_identities();
+    ring_access(24'd0, pass, passed, '1);
+    ring_same(1'b0);
+
+    for (int i = 0; i < 10; i++) begin
+      phase = real'(i);
+      if (verbose) $display("%0t ps: scan entry and exit %0.1f ns after a ring_clk edge", $time, phase);
+
+      set_scan_mode(1'b1, phase);
+      @(negedge ring_clk);
+      read_identities();
+      ring_write(i % 5, REG_SCRATCH, 16'h5C00 + 16'(i));
+      ring_read(i % 5, REG_SCRATCH, 16'h5C00 + 16'(i), 16'hFFFF);
+      ring_access(24'd0, pass, passed, '1);
+      ring_same(1'b1);
+
+      set_scan_mode(1'b0, phase);
+      @(negedge ring_clk);
+      read_identities();
+      ring_read(i % 5, REG_SCRATCH, 16'h0000, 16'hFFFF);
+      ring_write(i % 5, REG_SCRATCH, 16'hA500 + 16'(i));
+      ring_read(i % 5, REG_SCRATCH, 16'hA500 + 16'(i), 16'hFFFF);
+      ring_access(24'd0, pass, passed, '1);
+      ring_same(1'b1);
+    end
+  endtask
+
+  // ==========================================================================
+  // Test: ABORT and DERIVE_LOAD back to back
+  // ==========================================================================
+
+  // One flat-field frame on P0 lane 0 puts each column's reset and signal
+  // codes in bins 5 and 15, so every column goes through the divider. Each
+  // ABORT lands one ring cycle later in a derivation than the one before, and
+  // the DERIVE_LOAD follows in the ring cycle in which the ABORT returns, with
+  // every level on clk_std.
+  task automatic play_flat_line();
+    int steps;
+    steps = (1024 + lanes - 1) / lanes;
+    @(negedge tick_clk);
+    for (int k = 0; k < steps; k++) begin
+      for (int p = 0; p < 4; p++) begin
+        col_valid[p]       = 1'b1;
+        col_signal[p]      = 1'b0;
+        col_line_start[p]  = k == 0;
+        col_frame_start[p] = k == 0;
+      end
+      for (int l = 0; l < 4 * lanes; l++) col_code[l * 16 +: 16] = {3'b000, 6'd3, 7'd20};
+      @(negedge tick_clk);
+      col_signal      = '1;
+      col_line_start  = '0;
+      col_frame_start = '0;
+      for (int l = 0; l < 4 * lanes; l++) col_code[l * 16 +: 16] = {3'b000, 6'd10, 7'd60};
+      @(negedge tick_clk);
+    end
+    drive_idle();
+    repeat (50) @(negedge tick_clk);
+  endtask
+
+  task automatic poll_idle();
+    logic [31:0] frame;
+    frame = ring_frame(1'b0, 0, REG_CAL_STATUS, 16'd0);
+    ring_poll(4000, frame, served(frame), 32'hFFFF_0001);
+  endtask
+
+  task automatic test_abort_spacing();
+    logic [31:0] abort;
+    logic [31:0] derive;
+    logic [31:0] answer;
+    logic        received;
+
+    release_resets();
+    for (int level = 4; level >= 0; level--) ring_write(level, REG_MODE, 16'd1);
+    #200.0;
+    tick_std = 1'b1;
+
+    ring_write(0, REG_CAL_THRESH, 16'd1);
+    ring_write(0, REG_CAL_FRAMES, 16'd1);
+    ring_write(0, REG_CAL_SELECT, 16'h0100);
+    ring_write(0, REG_CAL_CTRL, CAL_CLEAR);
+    poll_idle();
+    ring_write(0, REG_CAL_CTRL, CAL_ACCUMULATE);
+    play_flat_line();
+    play_flat_line();
+    poll_idle();
+    ring_read(0, REG_CAL_STATUS, 16'h0002, 16'h0003);
+
+    abort  = ring_frame(1'b1, 0, REG_CAL_CTRL, CAL_ABORT);
+    derive = ring_frame(1'b1, 0, REG_CAL_CTRL, CAL_DERIVE);
+    for (int i = 0; i < 8; i++) begin
+      ring_write(0, REG_CAL_STATUS, 16'h003E);
+      ring_write(0, REG_CAL_CTRL, CAL_DERIVE);
+      repeat (i) @(negedge ring_clk);
+
+      ring_send(abort, 1'b0);
+      ring_receive(400, answer, received);
+      if (!received || answer != served(abort))
+        fail($sformatf("ABORT %0d: answer %h, expected %h", i, answer, served(abort)));
+      ring_send(derive, 1'b1);
+      ring_receive(400, answer, received);
+      if (!received || answer != served(derive))
+        fail($sformatf("DERIVE_LOAD %0d: answer %h, expected %h", i, answer, served(derive)));
+
+      poll_idle();
+      ring_read(0, REG_CAL_STATUS, 16'h0002, 16'h000B);
+      ring_read(0, REG_CAL_BAD, 16'h0000, 16'h01FF);
+      ring_read(1, REG_TABLE_VALID, 16'h0001, 16'h0001);
+    end
+  endtask
+
+  // ==========================================================================
   // Command loop
   // ==========================================================================
 
@@ -779,7 +1079,7 @@
           if (a[0]) hold_fast = b[0];
           if (a[1]) hold_std = b[0];
         end
-        OP_SCAN_MODE:    set_scan_mode(a[0]);
+        OP_SCAN_MODE:    set_scan_mode(a[0], 5.0);
         OP_STEP_STD:     step_std(int'(a));
         OP_RANDOM:       random_traffic(int'(a));
         OP_LABEL: begin
@@ -821,8 +1121,10 @@
     fast_period   = 1.0;
     seed          = 1;
     test_name     = "workload";
+    cases         = "tests/cases";
     hold_fast     = 1'b0;
     hold_std      = 1'b0;
+    hold_scan     = 1'b0;
     tick_std      = 1'b0;
     quiet_check   = 1'b0;
     monitor_on    = 1'b0;
@@ -832,6 +1134,12 @@
     latency_max   = 0;
     collect_state = 0;
     ring_cycles   = 0;
+    abort_known   = 1'b0;
+    abort_unknown = 1'b0;
+    abort_flight  = 0;
+    spacing_pairs = 0;
+    spacing_least = 1 << 30;
+    random_busy   = 1'b0;
     for (int p = 0; p < 4; p++) begin
       pending_check[p] = 1'b0;
       check_on[p]      = 1'b0;
@@ -841,6 +1149,7 @@
 
     verbose = $test$plusargs("verbose");
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", cases));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", fast_period));
     random_state = 32'h9E37_79B9 ^ 32'(seed);
@@ -862,18 +1171,20 @@
       finish_bench();
     end
 
-    for (int i = 0; i < CMD_DEPTH; i++) commands[i] = '0;
-    path = $sformatf("tests/cases/lanes%0d/%s", lanes, test_name);
-    $readmemh({path, ".cmd"}, commands);
-    $readmemh({path, ".in"}, stimulus);
-    $readmemh({path, ".out"}, expected);
-    if (commands[0][127:120] == 8'h00) begin
-      fail($sformatf("no commands in %s.cmd", path));
-      finish_bench();
-    end
-
     monitor_on = 1'b1;
-    run_commands();
+    case (test_name)
+      "ring_mux":      test_ring_mux();
+      "abort_spacing": test_abort_spacing();
+      default: begin
+        for (int i = 0; i < CMD_DEPTH; i++) commands[i] = '0;
+        path = $sformatf("%s/lanes%0d/%s", cases, lanes, test_name);
+        $readmemh({path, ".cmd"}, commands);
+        $readmemh({path, ".in"}, stimulus);
+        $readmemh({path, ".out"}, expected);
+        if (commands[0][127:120] == 8'h00) fail($sformatf("no commands in %s.cmd", path));
+        else run_commands();
+      end
+    endcase
     finish_bench();
   end
 
diff -ruN -x build -x '*.orig' -x __pycache__ base/tests/xcheck/xcheck_tb.sv work/tests/xcheck/xcheck_tb.sv
--- base/tests/xcheck/xcheck_tb.sv	2026-12-26 17:00:00.243540269 +0000
+++ work/tests/xcheck/xcheck_tb.sv	2026-12-26 18:14:57.124980213 +0000
@@ -9,17 +9,23 @@
   import cdp_pkg::LANES;
   import cdp_pkg::CODE_BITS;
   import cdp_pkg::PIXEL_BITS;
+  import cdp_pkg::REG_STATUS;
+  import cdp_pkg::STATUS_LENGTH;
 
   localparam int     SLOTS       = (LANES + 1) / 2;
   localparam int     CONTROLS    = 4 * SLOTS + 17;
 
   localparam longint RESET_PS    = 40000;
   localparam longint UNKNOWN_PS  = 10000;
-  localparam int     STEPS       = 256;
+  localparam int     STEPS       = (1024 + LANES - 1) / LANES;
   localparam int     RING_WAIT   = 400;
   localparam int     REPORTS     = 20;
   localparam logic [7:0] LINES   = 8'h04;
 
+  // A line of 256 steps is too long at every LANES above 4, and at LANES 4
+  // the line is made one step too long.
+  localparam int     LONG_STEPS  = STEPS < 256 ? 256 : STEPS + 1;
+
   // ==========================================================================
   // Clocks
   // ==========================================================================
@@ -138,19 +144,22 @@
   // Register ring
   // ==========================================================================
 
-  task automatic ring_write(input int level, input logic [7:0] address, input logic [15:0] data);
+  task automatic ring_access(input logic write, input int level, input logic [7:0] address,
+                             input logic [15:0] data, output logic [31:0] answer);
     bit back;
-    back = 1'b0;
+    back   = 1'b0;
+    answer = 'x;
     @(negedge ring_clk);
     ring_in_valid = 1'b1;
-    ring_in_data  = {1'b0, 1'b0, 1'b1, level[2:0], 2'b00, address, data};
+    ring_in_data  = {1'b0, 1'b0, write, level[2:0], 2'b00, address, data};
     @(negedge ring_clk);
     ring_in_valid = 1'b0;
     ring_in_data  = 'x;
     for (int cycle = 0; cycle < RING_WAIT && !back; cycle++) begin
       @(negedge ring_clk);
       if (ring_out_valid === 1'b1) begin
-        back = 1'b1;
+        back   = 1'b1;
+        answer = ring_out_data;
         returned++;
       end
     end
@@ -160,14 +169,32 @@
     end
   endtask
 
+  task automatic ring_write(input int level, input logic [7:0] address, input logic [15:0] data);
+    logic [31:0] answer;
+    ring_access(1'b1, level, address, data, answer);
+  endtask
+
+  // STATUS.LENGTH of every partition must be known and equal to the value
+  // that the case expects.
+  task automatic check_length(input string name, input logic expected);
+    logic [31:0] answer;
+    for (int level = 1; level <= 4; level++) begin
+      ring_access(1'b0, level, REG_STATUS, 16'd0, answer);
+      if (answer[STATUS_LENGTH] !== expected) begin
+        failures++;
+        $display("FAIL %s: P%0d STATUS %h, LENGTH should be %b", name, level - 1, answer[15:0], expected);
+      end
+    end
+  endtask
+
   // ==========================================================================
   // Column bus
   // ==========================================================================
 
-  // One line of STEPS column steps on all four partitions, with unknown or
-  // random codes. Bits 14:13 of a random code stay zero.
-  task automatic send_line(input bit first, input bit unknown_codes);
-    for (int k = 0; k < STEPS; k++) begin
+  // One line on all four partitions, with unknown or random codes. Bits 14:13
+  // of a random code stay zero.
+  task automatic send_line(input bit first, input bit unknown_codes, input int steps);
+    for (int k = 0; k < steps; k++) begin
       for (int signal = 0; signal < 2; signal++) begin
         @(negedge clk_fast);
         col_valid       = 4'hf;
@@ -198,6 +225,29 @@
   endtask
 
   // ==========================================================================
+  // Cases
+  // ==========================================================================
+
+  // Activity of one case, with the counts of legal lines that it must give
+  task automatic close_case(input string name, input int lines, input int frame_ends);
+    $display("case %s: samples %0d, pixels %0d, lines %0d, frame ends %0d", name, samples, pixels,
+             lines_out, frames);
+    if (lines != 0 && (pixels != 4 * 1024 * lines || lines_out != 4 * lines || frames != 4 * frame_ends)) begin
+      failures++;
+      $display("FAIL %s: expected %0d pixels, %0d lines and %0d frame ends", name, 4 * 1024 * lines,
+               4 * lines, 4 * frame_ends);
+    end
+    if (pixels == 0 || lines_out == 0) begin
+      failures++;
+      $display("FAIL %s: too little output activity to judge the check", name);
+    end
+    samples   = 0;
+    pixels    = 0;
+    lines_out = 0;
+    frames    = 0;
+  endtask
+
+  // ==========================================================================
   // Sequence
   // ==========================================================================
 
@@ -224,17 +274,26 @@
     for (int level = 1; level <= 4; level++)
       ring_write(level, LINES, 16'd2);
 
-    send_line(1'b1, 1'b1);
-    send_line(1'b0, 1'b0);
-    send_line(1'b1, 1'b0);
+    // Legal lines, two frames of two lines
+    send_line(1'b1, 1'b1, STEPS);
+    send_line(1'b0, 1'b0, STEPS);
+    send_line(1'b1, 1'b0, STEPS);
+    send_line(1'b0, 1'b0, STEPS);
+    idle(100);
+    check_length("legal_lines", 1'b0);
+    close_case("legal_lines", 4, 2);
+
+    // One line too long, which takes the length-error path
+    send_line(1'b1, 1'b0, LONG_STEPS);
     idle(100);
+    check_length("long_line", 1'b1);
+    close_case("long_line", 0, 0);
     checking = 1'b0;
 
-    $display("samples %0d, pixels %0d, lines %0d, frame ends %0d, ring frames %0d",
-             samples, pixels, lines_out, frames, returned);
-    if (pixels == 0 || lines_out == 0 || frames == 0 || returned != 4) begin
+    $display("ring frames %0d", returned);
+    if (returned != 12) begin
       failures++;
-      $display("FAIL too little output activity to judge the check");
+      $display("FAIL %0d ring frames returned of 12", returned);
     end
     if (failures == 0) begin
       $display("XCHECK PASS");
--- base/scripts/run_xcheck.sh	2026-12-26 17:00:00.262096785 +0000
+++ work/scripts/run_xcheck.sh	2026-12-26 18:15:00.160393334 +0000
@@ -6,7 +6,7 @@
 set -euo pipefail
 
 usage() {
-  echo "usage: $0 [--replace FILE]... [--netlist FILE]... [--plusarg ARG]... [--name NAME]"
+  echo "usage: $0 [--replace FILE]... [--netlist FILE]... [--plusarg ARG]... [--name NAME] [--build DIR]"
   echo "A netlist stands in for every RTL file that defines one of its modules."
   exit 2
 }
@@ -19,6 +19,7 @@
 netlists=()
 plusargs=()
 name=rtl
+build=
 
 while [ $# -gt 0 ]; do
   case $1 in
@@ -27,11 +28,12 @@
                netlists+=("$(realpath "$2")"); shift 2 ;;
     --plusarg) plusargs+=("$2"); shift 2 ;;
     --name)    name=$2; shift 2 ;;
+    --build)   build=$2; shift 2 ;;
     *)         usage ;;
   esac
 done
 
-build=$root/build/xcheck/$name
+build=${build:-$root/build/xcheck/$name}
 mkdir -p "$build/models"
 
 for tool in iverilog vvp; do
@@ -119,7 +121,7 @@
 
 status=0
 (cd "$build" && timeout 600 vvp -n sim.vvp "${plusargs[@]}") > "$build/sim.log" 2>&1 || status=$?
-grep -E "^(FAIL|XCHECK|samples|FATAL)" "$build/sim.log" || true
+grep -E "^(FAIL|XCHECK|case|ring frames|FATAL)" "$build/sim.log" || true
 if [ $status -ne 0 ] || [ "$(tail -n 3 "$build/sim.log" | grep -c "^XCHECK PASS")" -ne 1 ]; then
   echo "FAIL four-state check (exit $status), see $build/sim.log"
   echo "XCHECK FAIL"
