diff -ruN a/tb/greiz_cdp_tb.sv b/tb/greiz_cdp_tb.sv
--- a/tb/greiz_cdp_tb.sv	2026-12-28 22:15:57.778203401 +0000
+++ b/tb/greiz_cdp_tb.sv	2026-12-28 22:25:26.293067826 +0000
@@ -133,6 +133,8 @@
   logic hold_std;
   logic hold_scan;
   logic tick_std;
+  real  ring_stretch;
+  real  ring_shift;
   wire  tick_clk = tick_std ? clk_std : clk_fast;
 
   // Edges are offset so that no core edge meets a ring edge, and inputs change
@@ -159,6 +161,8 @@
     end
   end
 
+  // A test may lengthen the next low phase of ring_clk by ring_stretch, which
+  // moves ring_clk against the core clocks. ring_shift sums the stretches.
   initial begin
     ring_clk = 1'b0;
     forever begin
@@ -166,6 +170,11 @@
       #5.0;
       ring_clk = 1'b0;
       #5.0;
+      if (ring_stretch > 0.0) begin
+        #(ring_stretch);
+        ring_shift   = ring_shift + ring_stretch;
+        ring_stretch = 0.0;
+      end
     end
   end
 
@@ -1016,6 +1025,840 @@
   endtask
 
   // ==========================================================================
+  // Test: CAL_STATUS as a command ends
+  // ==========================================================================
+
+  // Each trial starts one command and polls CAL_STATUS until BUSY reads 0.
+  // A trial with stretch j lengthens the ring_clk low phase before the first
+  // poll by j core cycles, which moves every poll of the trial by j core
+  // cycles against the end of the command. A sweep has read the core cycle in
+  // which BUSY falls when its earliest idle read is one core cycle after its
+  // latest busy read.
+  localparam logic [7:0] REG_CAL_BASE = 8'h13;
+
+  // Both core periods divide 5 ns, so a total stretch of a multiple of 5 ns
+  // brings every clock back to the phases that the bench starts with.
+  task automatic ring_realign();
+    real rest;
+    rest = ring_shift - 5.0 * $floor(ring_shift / 5.0 + 0.0001);
+    @(negedge ring_clk);
+    if (rest > 0.0001) ring_stretch = 5.0 - rest;
+    @(negedge ring_clk);
+  endtask
+
+  function automatic string mode_name();
+    if (tick_std) return "standard";
+    return "fast";
+  endfunction
+
+  int status_latest_busy;
+  int status_earliest_idle;
+  int status_first_idle_reads;
+  int status_reads;
+
+  // Two short frames on P0 lane 0, each column with fine codes 20 and 60.
+  // The second frame start ends an ACCUMULATE of one frame.
+  task automatic status_frames(input int columns, input int gap);
+    for (int frame = 0; frame < 2; frame++) begin
+      @(negedge tick_clk);
+      for (int k = 0; k < columns; k++) begin
+        col_valid[0]       = 1'b1;
+        col_signal[0]      = 1'b0;
+        col_line_start[0]  = k == 0;
+        col_frame_start[0] = k == 0;
+        for (int l = 0; l < lanes; l++) col_code[l * 16 +: 16] = {3'b000, 6'd3, 7'd20};
+        @(negedge tick_clk);
+        col_signal[0]      = 1'b1;
+        col_line_start[0]  = 1'b0;
+        col_frame_start[0] = 1'b0;
+        for (int l = 0; l < lanes; l++) col_code[l * 16 +: 16] = {3'b000, 6'd10, 7'd60};
+        @(negedge tick_clk);
+      end
+      drive_idle();
+      if (frame == 0) repeat (gap) @(negedge tick_clk);
+    end
+  endtask
+
+  // A read while the command runs may show BUSY with the flags in running,
+  // and the first read without BUSY must show exactly finished. The trial
+  // gives the poll spacing and its latest busy read, in core cycles after the
+  // command frame. Steps 0 to 2 clear the flags, read CAL_STATUS and send the
+  // command, and each later step is one poll.
+  logic status_playing;
+
+  task automatic status_trial(input string name, input logic [15:0] command, input int stretch,
+                              input logic [15:0] running, input logic [15:0] finished, output int spacing,
+                              output int latest_busy);
+    logic [31:0] frame;
+    logic [31:0] answer;
+    logic [31:0] want;
+    logic [15:0] value;
+    logic        received;
+    realtime     start;
+    realtime     sent;
+    int          offset;
+    int          previous;
+    int          step;
+
+    spacing     = 0;
+    latest_busy = -1;
+    previous    = -1;
+    start       = 0.0;
+    step        = 0;
+    answer      = '0;
+    received    = 1'b0;
+
+    do begin
+      case (step)
+        0:       frame = ring_frame(1'b1, 0, REG_CAL_STATUS, 16'h003E);
+        1:       frame = ring_frame(1'b0, 0, REG_CAL_STATUS, 16'd0);
+        2:       frame = ring_frame(1'b1, 0, REG_CAL_CTRL, command);
+        default: frame = ring_frame(1'b0, 0, REG_CAL_STATUS, 16'd0);
+      endcase
+      want = served(frame);
+      if (step == 3) ring_stretch = real'(stretch) * tick_period();
+      @(negedge ring_clk);
+      sent = $realtime;
+      if (step == 2) start = sent;
+      ring_send(frame, 1'b1);
+      ring_receive(400, answer, received);
+      offset = int'($floor((sent - start) / tick_period() + 0.5));
+      value  = answer[15:0];
+
+      if (step < 3) begin
+        if (!received || answer != (step == 1 ? {want[31:16], 16'h0000} : want))
+          fail($sformatf("%s: frame %h answered %h", name, frame, answer));
+        if (step == 2 && command == CAL_ACCUMULATE) begin
+          status_playing = 1'b1;
+          fork
+            begin
+              status_frames(12, 300);
+              status_playing = 1'b0;
+            end
+          join_none
+        end
+      end else if (!received) begin
+        fail($sformatf("%s: CAL_STATUS poll %0d cycles after the command: no answer", name, offset));
+      end else if (answer[31:16] != want[31:16]) begin
+        fail($sformatf("%s: CAL_STATUS poll %0d cycles after the command answered %h", name, offset, answer));
+      end else begin
+        if (previous >= 0 && spacing == 0) spacing = offset - previous;
+        previous = offset;
+        status_reads++;
+        if (!value[0] && !value[1])
+          fail($sformatf("%s: CAL_STATUS reads %h, BUSY 0 with DONE 0, %0d core cycles after the command", name,
+                         value, offset));
+        else if (value[0] && (value & ~(running | 16'h0001)) != 0)
+          fail($sformatf("%s: CAL_STATUS reads %h while BUSY, %0d core cycles after the command", name, value,
+                         offset));
+        else if (!value[0] && value != finished)
+          fail($sformatf("%s: CAL_STATUS reads %h, expected %h, %0d core cycles after the command", name, value,
+                         finished, offset));
+
+        if (value[0]) begin
+          latest_busy = offset;
+          if (offset > status_latest_busy) status_latest_busy = offset;
+        end else if (offset < status_earliest_idle) begin
+          status_earliest_idle    = offset;
+          status_first_idle_reads = 1;
+        end else if (offset == status_earliest_idle) begin
+          status_first_idle_reads++;
+        end
+      end
+      step++;
+    end while (step < 4 || (received && answer[0] && step < 43));
+
+    if (received && answer[0]) fail($sformatf("%s: still BUSY after %0d polls", name, step - 3));
+    while (status_playing) @(negedge tick_clk);
+  endtask
+
+  // The first trial finds the poll spacing and its latest busy read. A search
+  // over the stretch then finds the core cycle in which that poll first reads
+  // BUSY 0, and the trials around it read each core cycle from STATUS_AROUND
+  // before that cycle to STATUS_AROUND after it.
+  localparam int STATUS_AROUND = 5;
+
+  task automatic status_sweep(input string name, input logic [15:0] command, input logic [15:0] running,
+                              input logic [15:0] finished);
+    int spacing;
+    int measured;
+    int base_busy;
+    int latest_busy;
+    int low;
+    int high;
+    int stretch;
+    int stage;
+    int trials;
+    status_latest_busy      = -1;
+    status_earliest_idle    = 1 << 30;
+    status_first_idle_reads = 0;
+    spacing                 = 0;
+    base_busy               = -1;
+    low                     = 0;
+    high                    = 0;
+    stretch                 = 0;
+    stage                   = 0;
+    trials                  = 0;
+
+    // Stages 0 (first trial), 1 (search) and 2 (around the fall) share one
+    // call of the trial, so that the simulator builds it once.
+    while (stretch >= 0) begin
+      status_trial(name, command, stretch, running, finished, measured, latest_busy);
+      trials++;
+
+      if (stage == 0) begin
+        spacing   = measured;
+        base_busy = latest_busy;
+        high      = spacing;
+        stage     = 1;
+        if (spacing <= 0 || base_busy < 0) begin
+          fail($sformatf("%s: the command did not run over two polls", name));
+          return;
+        end
+      end else if (stage == 1) begin
+        if (latest_busy == base_busy + stretch) low = stretch;
+        else high = stretch;
+      end
+
+      if (stage == 1 && high - low > 1) begin
+        stretch = (low + high) / 2;
+      end else begin
+        if (stage == 1) begin
+          stage   = 2;
+          stretch = high - STATUS_AROUND - 1;
+        end
+        do stretch++; while (stretch < 1);
+        if (stretch > high + STATUS_AROUND || stretch >= spacing) stretch = -1;
+      end
+    end
+
+    $display("status_done %s, %s mode: %0d trials, latest busy read %0d, earliest idle read %0d core cycles after the command (%0d reads)",
+             name, mode_name(), trials, status_latest_busy, status_earliest_idle, status_first_idle_reads);
+    if (status_earliest_idle != status_latest_busy + 1 || status_first_idle_reads == 0)
+      fail($sformatf("%s: the reads did not reach the core cycle in which BUSY falls", name));
+  endtask
+
+  // The derivations take the last columns of lane 0: 40 flat columns after
+  // CLEAR, then 10 valid columns from the accumulated frames.
+  task automatic test_status_done();
+    string       names    [4] = '{"CLEAR", "DERIVE_LOAD of flat columns", "ACCUMULATE", "DERIVE_LOAD"};
+    logic [15:0] commands [4] = '{CAL_CLEAR, CAL_DERIVE, CAL_ACCUMULATE, CAL_DERIVE};
+    logic [15:0] running  [4] = '{16'h0000, 16'h0008, 16'h0000, 16'h0000};
+    logic [15:0] finished [4] = '{16'h0002, 16'h000A, 16'h0002, 16'h0002};
+    int          bases    [4];
+    int          columns;
+
+    release_resets();
+    columns      = (1024 + lanes - 1) / lanes;
+    bases        = '{0, columns - 40, 0, columns - 10};
+    status_reads = 0;
+
+    for (int mode = 0; mode < 2; mode++) begin
+      if (mode == 1) begin
+        ring_realign();
+        for (int level = 4; level >= 0; level--) ring_write(level, REG_MODE, 16'd1);
+        #200.0;
+        tick_std = 1'b1;
+      end
+      ring_write(0, REG_CAL_FRAMES, 16'd1);
+      ring_write(0, REG_CAL_SELECT, 16'h0100);
+      for (int i = 0; i < 4; i++) begin
+        ring_write(0, REG_CAL_BASE, 16'(bases[i]));
+        status_sweep(names[i], commands[i], running[i], finished[i]);
+      end
+      ring_read(0, REG_CAL_BAD, 16'h0000, 16'h01FF);
+      ring_read(1, REG_TABLE_VALID, 16'h0001, 16'h0001);
+    end
+
+    ring_realign();
+    $display("status_done: %0d CAL_STATUS reads checked", status_reads);
+  endtask
+
+  // ==========================================================================
+  // Test: ring node restart after a timeout
+  // ==========================================================================
+
+  // Frame A writes SCRATCH, and the core clock stops low a number of core
+  // cycles after A is sent. A returns, with an error if no acknowledge came,
+  // and frame B (a read of ID or a write of SCRATCH) follows. The clock runs
+  // again a number of ring cycles after B is sent. B must return with an error
+  // or be performed, and A's write must not land after B.
+  //
+  // With the longest restart delay B has replaced A's fields in the node
+  // before the clock returns, so A's write lands only if the core side had
+  // taken A before the stop. The earliest such stop is searched at each
+  // level. A read trial at or after it whose A timed out had reg_req or
+  // capture high while the clock was stopped, and is counted as a hit.
+  localparam int RESTART_BEFORE = 3;
+  localparam int RESTART_AFTER  = 3;
+  localparam int RING_TIMEOUT   = 64;
+
+  int restart_trials;
+  int restart_hits;
+  int restart_delays [3] = '{2, 13, 30};
+
+  task automatic hold_core(input logic value);
+    if (tick_std) hold_std = value;
+    else hold_fast = value;
+  endtask
+
+  // Outcome 0: A's write not made; 1: A timed out and its write landed (read
+  // trials only); 2: A served. Steps 0 and 1 write v0 to SCRATCH and read it
+  // back, step 2 sends A and stops the clock, step 3 sends B and restarts it,
+  // and step 4 reads SCRATCH.
+  task automatic restart_trial(input int level, input int stop, input int restart, input logic write_b,
+                               output int outcome);
+    logic [31:0] frame;
+    logic [31:0] answer;
+    logic [31:0] want;
+    logic        received;
+    logic        a_error;
+    logic        b_made;
+    logic [15:0] identity;
+    logic [15:0] v0;
+    logic [15:0] v1;
+    logic [15:0] v2;
+    logic [15:0] scratch;
+    string       where;
+    string       b_name;
+
+    restart_trials++;
+    v0       = 16'h1000 | 16'(restart_trials % 4096);
+    v1       = 16'h2000 | 16'(restart_trials % 4096);
+    v2       = 16'h3000 | 16'(restart_trials % 4096);
+    identity = level == 0 ? 16'hC0D0 : 16'hC0C1;
+    b_name   = "reads ID";
+    if (write_b) b_name = "writes SCRATCH";
+    where    = $sformatf("level %0d, %s mode, stop %0d core cycles after A, restart %0d ring cycles after B, B %s",
+                         level, mode_name(), stop, restart, b_name);
+    outcome  = 0;
+    a_error  = 1'b0;
+    b_made   = 1'b0;
+    scratch  = '0;
+
+    for (int step = 0; step < 5; step++) begin
+      case (step)
+        0:       frame = ring_frame(1'b1, level, REG_SCRATCH, v0);
+        2:       frame = ring_frame(1'b1, level, REG_SCRATCH, v1);
+        3:       frame = write_b ? ring_frame(1'b1, level, REG_SCRATCH, v2) : ring_frame(1'b0, level, REG_ID, 16'd0);
+        default: frame = ring_frame(1'b0, level, REG_SCRATCH, 16'd0);
+      endcase
+      want = served(frame);
+
+      @(negedge ring_clk);
+      fork
+        ring_send(frame, 1'b1);
+        begin
+          if (step == 2) begin
+            repeat (stop) @(negedge tick_clk);
+            hold_core(1'b1);
+          end else if (step == 3) begin
+            repeat (restart) @(negedge ring_clk);
+            hold_core(1'b0);
+          end
+        end
+      join
+      ring_receive(400, answer, received);
+
+      case (step)
+        0, 1: begin
+          if (!received || answer != (step == 0 ? want : {want[31:16], v0}))
+            fail($sformatf("%s: frame %h before A answered %h", where, frame, answer));
+        end
+        2: begin
+          a_error = answer[31];
+          if (!received)
+            fail($sformatf("%s: A lost", where));
+          else if (answer[30:16] != want[30:16] || (!a_error && answer[15:0] != v1))
+            fail($sformatf("%s: A answered %h", where, answer));
+        end
+        3: begin
+          b_made = received && !answer[31];
+          if (!received)
+            fail($sformatf("%s: B lost", where));
+          else if (answer[30:16] != want[30:16])
+            fail($sformatf("%s: B answered %h", where, answer));
+          else if (b_made && answer[15:0] != (write_b ? v2 : identity))
+            fail($sformatf("%s: B returned done without error and data %h, expected %h", where, answer[15:0],
+                           write_b ? v2 : identity));
+
+          // An access that timed out is left to end before the level is used again.
+          if (!b_made) repeat (2 * RING_TIMEOUT) @(negedge ring_clk);
+        end
+        default: begin
+          scratch = answer[15:0];
+          if (!received || answer[31:16] != want[31:16])
+            fail($sformatf("%s: SCRATCH read after the trial answered %h", where, answer));
+          else if (write_b && b_made && scratch == v1)
+            fail($sformatf("%s: SCRATCH reads %h after B wrote %h and returned without error, so A's write landed after B",
+                           where, scratch, v2));
+          else if (write_b && b_made && scratch != v2)
+            fail($sformatf("%s: SCRATCH reads %h after B wrote %h and returned without error", where, scratch, v2));
+          else if (write_b && scratch != v0 && scratch != v1 && scratch != v2)
+            fail($sformatf("%s: SCRATCH reads %h", where, scratch));
+          else if (!write_b && !a_error && scratch != v1)
+            fail($sformatf("%s: SCRATCH reads %h after A was served, expected %h", where, scratch, v1));
+          else if (!write_b && scratch != v1 && scratch != v0)
+            fail($sformatf("%s: SCRATCH reads %h, expected %h or %h", where, scratch, v0, v1));
+        end
+      endcase
+    end
+
+    if (!a_error) outcome = 2;
+    else if (!write_b && scratch == v1) outcome = 1;
+    if (verbose) $display("%0t ps: %s: A error %b, B made %b, SCRATCH %h, outcome %0d", $time, where, a_error, b_made,
+                          scratch, outcome);
+  endtask
+
+  // The search (stage 0) and the sweep around the take (stage 1) share one
+  // call of the trial, so that the simulator builds it once.
+  task automatic restart_level(input int level);
+    int     longest;
+    int     stage;
+    int     index;
+    int     low;
+    int     high;
+    int     first;
+    int     stop;
+    int     restart;
+    logic   write_b;
+    int     outcome;
+    int     hits;
+    int     earlier;
+    int     failed;
+    longest = restart_delays[$size(restart_delays) - 1];
+    stage   = 0;
+    index   = 0;
+    low     = 0;
+    high    = 16 * int'(RING_PERIOD / tick_period() + 0.5);
+    first   = high;
+    stop    = low;
+    restart = longest;
+    write_b = 1'b0;
+    hits    = 0;
+    earlier = 0;
+    failed  = errors;
+
+    forever begin
+      restart_trial(level, stop, restart, write_b, outcome);
+
+      if (stage == 0) begin
+        if (index == 0 && outcome != 0)
+          fail($sformatf("level %0d had taken A before a stop %0d core cycles after it", level, stop));
+        else if (index == 1 && outcome == 0)
+          fail($sformatf("level %0d had not taken A %0d core cycles after it", level, stop));
+        else if (index > 1 && outcome == 0)
+          low = stop;
+        else if (index > 1)
+          high = stop;
+        index++;
+        if (index == 1) begin
+          stop = high;
+        end else if (high - low > 1) begin
+          stop = (low + high) / 2;
+        end else begin
+          stage = 1;
+          first = high;
+          index = 0;
+        end
+      end else begin
+        if (!write_b && stop >= first) begin
+          if (outcome == 1) hits++;
+        end else if (!write_b && restart == longest) begin
+          if (outcome == 0) earlier++;
+          else fail($sformatf("level %0d: A's write landed with a stop %0d core cycles after A, before the take", level,
+                              stop));
+        end
+        index++;
+      end
+
+      if (stage == 1) begin
+        if (index == (RESTART_BEFORE + RESTART_AFTER + 1) * 2 * $size(restart_delays)) break;
+        stop    = first - RESTART_BEFORE + index / (2 * $size(restart_delays));
+        restart = restart_delays[(index / 2) % $size(restart_delays)];
+        write_b = index[0];
+      end
+    end
+
+    restart_hits += hits;
+    $display("ring_restart level %0d, %s mode: A taken %0d core cycles after it, stops %0d to %0d, %0d hits, %0d stops before the take, %0d errors",
+             level, mode_name(), first, first - RESTART_BEFORE, first + RESTART_AFTER, hits, earlier, errors - failed);
+    if (hits == 0)
+      fail($sformatf("level %0d, %s mode: no trial stopped the clock inside the handshake", level, mode_name()));
+    if (earlier == 0)
+      fail($sformatf("level %0d, %s mode: no trial stopped the clock before the take", level, mode_name()));
+  endtask
+
+  // The bench clocks are locked, so each node sees one phase of ring_clk
+  // against its core clock. Each step moves ring_clk by a tenth of a core
+  // period, ten steps returning to the first phase, and at every step the
+  // MODE writes, a write and a read of SCRATCH and a read of ID at each level
+  // must be served without error.
+  task automatic restart_phases();
+    logic [31:0] frame;
+    logic [31:0] want;
+    logic [15:0] pattern;
+    int          level;
+    int          failed;
+    failed = errors;
+    for (int step = 0; step < 10; step++) begin
+      @(negedge ring_clk);
+      ring_stretch = tick_period() / 10.0;
+      @(negedge ring_clk);
+      for (int access = 0; access < 25; access++) begin
+        level   = access / 5;
+        pattern = {4'(level), 4'(step), tick_std ? 8'hA5 : 8'h5A};
+        case (access % 5)
+          0:       frame = ring_frame(1'b1, level, REG_MODE, 16'(!tick_std));
+          1:       frame = ring_frame(1'b1, level, REG_MODE, 16'(tick_std));
+          2:       frame = ring_frame(1'b1, level, REG_SCRATCH, pattern);
+          3:       frame = ring_frame(1'b0, level, REG_SCRATCH, 16'd0);
+          default: frame = ring_frame(1'b0, level, REG_ID, 16'd0);
+        endcase
+        want = served(frame);
+        if (access % 5 == 3) want[15:0] = pattern;
+        if (access % 5 == 4) want[15:0] = level == 0 ? 16'hC0D0 : 16'hC0C1;
+        ring_access(24'd0, frame, want, '1);
+      end
+    end
+    $display("ring_restart %s mode: 250 accesses at 10 ring_clk phases, %0d errors", mode_name(), errors - failed);
+  endtask
+
+  task automatic test_ring_restart();
+    int cycles [5];
+    release_resets();
+    restart_trials = 0;
+    restart_hits   = 0;
+
+    for (int mode = 0; mode < 2; mode++) begin
+      if (mode == 1) begin
+        ring_realign();
+        for (int level = 4; level >= 0; level--) ring_write(level, REG_MODE, 16'd1);
+        #200.0;
+        tick_std = 1'b1;
+      end
+      restart_phases();
+
+      for (int level = 0; level < 5; level++) begin
+        ring_read(level, REG_ID, level == 0 ? 16'hC0D0 : 16'hC0C1, 16'hFFFF);
+        cycles[level] = ring_cycles;
+      end
+      $display("ring_restart %s mode: read round trip %0d %0d %0d %0d %0d ring cycles at levels 0 to 4", mode_name(),
+               cycles[0], cycles[1], cycles[2], cycles[3], cycles[4]);
+
+      for (int level = 0; level < 5; level++) restart_level(level);
+    end
+
+    ring_realign();
+    $display("ring_restart: %0d trials, %0d hits", restart_trials, restart_hits);
+  endtask
+
+  // ==========================================================================
+  // Test: rst_n during a ring access
+  // ==========================================================================
+
+  // The histogram holds counts in lane columns 0 and 1, a CLEAR write goes to
+  // the top, and rst_n is asserted a number of ns after the ring_clk edge at
+  // which ring_in samples the frame. The step is 0.5 ns over the first 60 ns,
+  // which hold the top's handshake, and 5 ns from there to the frame's
+  // return. A frame returned with error must leave every counted bin as it
+  // was, and one returned without error must have started the CLEAR, so at
+  // least one bin reads 0.
+  //
+  // A frame that passes every node shows how long a frame takes without an
+  // access. A trial whose rst_n came earlier than the extra time of its own
+  // frame met the frame in the top's node, and one that also cleared bins met
+  // an access already made. Each mode needs such trials.
+  localparam logic [7:0] REG_HIST_ADDR = 8'h17;
+  localparam logic [7:0] REG_HIST_DATA = 8'h18;
+  localparam real        RESET_FINE    = 0.5;
+  localparam real        RESET_COARSE  = 5.0;
+  localparam real        RESET_HELD    = 60.0;
+  localparam int         MAX_BINS      = 16;
+
+  logic        reset_busy;
+  int          bin_count;
+  int          bin_columns [MAX_BINS];
+  int          bin_numbers [MAX_BINS];
+  logic [15:0] bin_values  [MAX_BINS];
+
+  // HIST_ADDR holds the word address, then the bank (bin bits 4:3), then the
+  // field (bin bits 2:0).
+  task automatic read_bin(input int column, input int bin, output logic [15:0] value);
+    logic [31:0] frame;
+    logic [31:0] want;
+    logic [31:0] answer;
+    logic        received;
+    ring_write(0, REG_HIST_ADDR, {3'd0, 3'(bin), 2'(bin >> 3), 8'(column)});
+    frame = ring_frame(1'b0, 0, REG_HIST_DATA, 16'd0);
+    want  = served(frame);
+    ring_send(frame, 1'b0);
+    ring_receive(400, answer, received);
+    value = answer[15:0];
+    if (!received || answer[31:16] != want[31:16])
+      fail($sformatf("HIST_DATA of column %0d bin %0d answered %h", column, bin, answer));
+  endtask
+
+  // One frame of one line of two columns on P0 lane 0, counted by an
+  // ACCUMULATE of one frame. The CLEAR is left out when both columns already
+  // read 0, since no other column is ever counted.
+  task automatic fill_histogram(input logic clear);
+    ring_write(0, REG_CAL_SELECT, 16'h0100);
+    ring_write(0, REG_CAL_FRAMES, 16'd1);
+    if (clear) begin
+      ring_write(0, REG_CAL_CTRL, CAL_CLEAR);
+      poll_idle();
+    end
+    ring_write(0, REG_CAL_CTRL, CAL_ACCUMULATE);
+    status_frames(2, 20);
+    poll_idle();
+  endtask
+
+  // Every bin of columns 0 and 1 is read, and the ones that count are kept
+  task automatic find_bins(input string name);
+    logic [15:0] value;
+    bin_count = 0;
+    for (int column = 0; column < 2; column++) begin
+      for (int bin = 0; bin < 32; bin++) begin
+        read_bin(column, bin, value);
+        if (value != 0 && bin_count < MAX_BINS) begin
+          bin_columns[bin_count] = column;
+          bin_numbers[bin_count] = bin;
+          bin_values[bin_count]  = value;
+          bin_count++;
+        end
+      end
+    end
+    if (bin_count == 0) fail($sformatf("reset_access, %s mode: no bin of columns 0 and 1 counts", name));
+  endtask
+
+  // Each counted bin must read its count (kept) or 0 (cleared)
+  task automatic check_bins(input string where, output logic kept, output logic cleared, output logic all_clear);
+    logic [15:0] value;
+    kept      = 1'b1;
+    cleared   = 1'b0;
+    all_clear = 1'b1;
+    for (int i = 0; i < bin_count; i++) begin
+      read_bin(bin_columns[i], bin_numbers[i], value);
+      if (value != bin_values[i]) kept = 1'b0;
+      if (value == 0) cleared = 1'b1;
+      else all_clear = 1'b0;
+      if (value != 0 && value != bin_values[i])
+        fail($sformatf("%s: column %0d bin %0d reads %h, neither its count %h nor 0", where, bin_columns[i],
+                       bin_numbers[i], value, bin_values[i]));
+    end
+  endtask
+
+  task automatic select_standard();
+    for (int level = 4; level >= 0; level--) ring_write(level, REG_MODE, 16'd1);
+    #200.0;
+    tick_std = 1'b1;
+  endtask
+
+  // Ring time of a frame that passes every node, from ring_in to ring_out
+  task automatic pass_time(output real pass_ns);
+    logic [31:0] answer;
+    logic        received;
+    realtime     sampled;
+    @(negedge ring_clk);
+    ring_in_valid = 1'b1;
+    ring_in_data  = ring_frame(1'b0, 7, REG_ID, 16'd0);
+    @(posedge ring_clk);
+    sampled = $realtime;
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    ring_in_data  = '0;
+    ring_receive(400, answer, received);
+    pass_ns = $realtime - sampled;
+    if (!received) fail("reset_access: the passing frame did not return");
+  endtask
+
+  // Outcome 0: returned with error, bins kept; 1: returned done, CLEAR made.
+  // rst_n is held 40 to 45 ns and released between core edges, which are
+  // clk_fast edges in reset in both modes.
+  task automatic reset_access_trial(input real delay, input real hold, output int outcome, output real returned_ns,
+                                    output logic all_clear);
+    logic [31:0] frame;
+    logic [31:0] want;
+    logic [31:0] answer;
+    logic        received;
+    logic        error;
+    logic        kept;
+    logic        cleared;
+    realtime     sampled;
+    string       where;
+
+    frame   = ring_frame(1'b1, 0, REG_CAL_CTRL, CAL_CLEAR);
+    want    = served(frame);
+    where   = $sformatf("reset_access, %s mode, rst_n %0.1f ns after the CLEAR frame is sampled", mode_name(), delay);
+    outcome = -1;
+
+    @(negedge ring_clk);
+    ring_in_valid = 1'b1;
+    ring_in_data  = frame;
+    @(posedge ring_clk);
+    sampled    = $realtime;
+    reset_busy = 1'b1;
+    fork
+      begin
+        #(delay);
+        rst_n    = 1'b0;
+        tick_std = 1'b0;
+        #(hold);
+        @(negedge clk_fast);
+        rst_n      = 1'b1;
+        reset_busy = 1'b0;
+      end
+    join_none
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    ring_in_data  = '0;
+
+    ring_receive(400, answer, received);
+    returned_ns = $realtime - sampled;
+    while (reset_busy) @(negedge ring_clk);
+    repeat (4) @(negedge ring_clk);
+    poll_idle();
+    check_bins(where, kept, cleared, all_clear);
+    error = answer[31];
+    if (verbose)
+      $display("%0t ps: %s: answer %h after %0.1f ns, bins kept %b, cleared %b", $time, where, answer, returned_ns,
+               kept, cleared);
+
+    if (!received)
+      fail($sformatf("%s: no answer", where));
+    else if (answer[30:16] != want[30:16] || (!error && answer[15:0] != want[15:0]))
+      fail($sformatf("%s: answer %h", where, answer));
+    else if (error && !kept)
+      fail($sformatf("%s: frame returned with error, yet the CLEAR ran (bins cleared)", where));
+    else if (!error && !cleared)
+      fail($sformatf("%s: frame returned done without error, yet no bin was cleared", where));
+    else
+      outcome = error ? 0 : 1;
+  endtask
+
+  task automatic reset_access_mode(input logic standard);
+    string name;
+    real   delay;
+    real   hold;
+    real   pass_ns;
+    real   latest;
+    real   returned_ns;
+    int    outcome;
+    int    trials;
+    int    error_kept;
+    int    done_cleared;
+    int    in_handshake;
+    int    failed;
+    logic  refill;
+    logic  all_clear;
+
+    name         = standard ? "standard" : "fast";
+    failed       = errors;
+    trials       = 0;
+    error_kept   = 0;
+    done_cleared = 0;
+    in_handshake = 0;
+    latest       = 0.0;
+    delay        = 0.0;
+    refill       = 1'b0;
+    all_clear    = 1'b0;
+
+    // rst_n returns every level to fast mode
+    if (standard) select_standard();
+    pass_time(pass_ns);
+    fill_histogram(1'b1);
+    find_bins(name);
+
+    while (delay < RESET_HELD || delay < latest) begin
+      deadline = $realtime + 100000.0;
+      if (standard && !tick_std) select_standard();
+      if (refill) fill_histogram(!all_clear);
+      hold = 40.0 + RESET_FINE * real'(trials % 8);
+      reset_access_trial(delay, hold, outcome, returned_ns, all_clear);
+      trials++;
+      if (returned_ns > latest) latest = returned_ns;
+      if (outcome == 0) error_kept++;
+      if (outcome == 1) done_cleared++;
+      if (outcome == 1 && delay < returned_ns - pass_ns) in_handshake++;
+      refill = outcome != 0;
+      delay += delay < RESET_HELD ? RESET_FINE : RESET_COARSE;
+    end
+
+    $display("reset_access %s mode: %0d trials to %0.1f ns, %0d returned with error and kept the bins, %0d returned done and cleared, %0d of them with rst_n while the top held the frame, %0d errors",
+             name, trials, latest, error_kept, done_cleared, in_handshake, errors - failed);
+    if (error_kept == 0) fail($sformatf("reset_access, %s mode: no trial returned with error", name));
+    if (done_cleared == 0) fail($sformatf("reset_access, %s mode: no trial returned done", name));
+    if (in_handshake == 0) fail($sformatf("reset_access, %s mode: rst_n met no access already made", name));
+  endtask
+
+  // reset_access runs both modes, and reset_access_fast and
+  // reset_access_standard one each, to share the run time out.
+  task automatic test_reset_access(input logic fast, input logic standard);
+    release_resets();
+    reset_busy = 1'b0;
+    if (fast) reset_access_mode(1'b0);
+    if (standard) reset_access_mode(1'b1);
+    deadline = $realtime + 1.0e6;
+  endtask
+
+  // ==========================================================================
+  // Built-in test lists
+  // ==========================================================================
+
+  function automatic logic built_in(input string name);
+    return name == "ring_mux" || name == "abort_spacing" || name == "status_done" || name == "ring_restart" ||
+           name == "reset_access" || name == "reset_access_fast" || name == "reset_access_standard";
+  endfunction
+
+  // Tests named in one list, separated by commas, run in order. Each later
+  // one starts from both resets asserted together, as the first one does.
+  task automatic run_built_in(input string list);
+    string name;
+    int    from;
+    from = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        name = list.substr(from, i - 1);
+        if (from != 0) begin
+          @(negedge ring_clk);
+          rst_n      = 1'b0;
+          ring_rst_n = 1'b0;
+          hold_fast  = 1'b0;
+          hold_std   = 1'b0;
+          tick_std   = 1'b0;
+          drive_idle();
+          #100.0;
+          returned.delete();
+        end
+        from = i + 1;
+        case (name)
+          "ring_mux":              test_ring_mux();
+          "abort_spacing":         test_abort_spacing();
+          "status_done":           test_status_done();
+          "ring_restart":          test_ring_restart();
+          "reset_access":          test_reset_access(1'b1, 1'b1);
+          "reset_access_fast":     test_reset_access(1'b1, 1'b0);
+          "reset_access_standard": test_reset_access(1'b0, 1'b1);
+          default:                 fail($sformatf("no built-in test %s", name));
+        endcase
+      end
+    end
+  endtask
+
+  function automatic logic built_in_list(input string list);
+    int from;
+    from = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        if (!built_in(list.substr(from, i - 1))) return 1'b0;
+        from = i + 1;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // ==========================================================================
   // Command loop
   // ==========================================================================
 
@@ -1126,6 +1969,9 @@
     hold_std      = 1'b0;
     hold_scan     = 1'b0;
     tick_std      = 1'b0;
+    ring_stretch  = 0.0;
+    ring_shift    = 0.0;
+    status_playing = 1'b0;
     quiet_check   = 1'b0;
     monitor_on    = 1'b0;
     play_busy     = 1'b0;
@@ -1172,19 +2018,17 @@
     end
 
     monitor_on = 1'b1;
-    case (test_name)
-      "ring_mux":      test_ring_mux();
-      "abort_spacing": test_abort_spacing();
-      default: begin
-        for (int i = 0; i < CMD_DEPTH; i++) commands[i] = '0;
-        path = $sformatf("%s/lanes%0d/%s", cases, lanes, test_name);
-        $readmemh({path, ".cmd"}, commands);
-        $readmemh({path, ".in"}, stimulus);
-        $readmemh({path, ".out"}, expected);
-        if (commands[0][127:120] == 8'h00) fail($sformatf("no commands in %s.cmd", path));
-        else run_commands();
-      end
-    endcase
+    if (built_in_list(test_name)) begin
+      run_built_in(test_name);
+    end else begin
+      for (int i = 0; i < CMD_DEPTH; i++) commands[i] = '0;
+      path = $sformatf("%s/lanes%0d/%s", cases, lanes, test_name);
+      $readmemh({path, ".cmd"}, commands);
+      $readmemh({path, ".in"}, stimulus);
+      $readmemh({path, ".out"}, expected);
+      if (commands[0][127:120] == 8'h00) fail($sformatf("no commands in %s.cmd", path));
+      else run_commands();
+    end
     finish_bench();
   end
 
