// ============================================================================
// greiz_cdp_tb.sv : self-checking testbench of greiz_cdp
// ============================================================================

`timescale 1ns/1ps

module greiz_cdp_tb;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // Nets are sized for six lanes, the widest accepted build. The lanes of the
  // build under test are found by a probe line after the first reset.
  localparam int MAX_LANES  = 6;
  localparam int MAX_SLOTS  = 3;
  localparam int PART_BITS  = MAX_LANES * 16 + 4;
  localparam int ENTRY_BITS = 4 * PART_BITS;
  localparam int BEAT_BITS  = 20 + 4 + 4 + MAX_SLOTS * 12;
  localparam int CMD_DEPTH  = 4096;
  localparam int IN_DEPTH   = 16384;
  localparam int OUT_DEPTH  = 65536;
  localparam int MAX_ERRORS = 20;

  // Bench operations, as written by model/gen_cases.py
  localparam logic [7:0] OP_RING         = 8'h01;
  localparam logic [7:0] OP_RING_EITHER  = 8'h02;
  localparam logic [7:0] OP_RING_SEND    = 8'h03;
  localparam logic [7:0] OP_RING_EXPECT  = 8'h04;
  localparam logic [7:0] OP_RING_QUIET   = 8'h05;
  localparam logic [7:0] OP_RING_POLL    = 8'h06;
  localparam logic [7:0] OP_RING_FLUSH   = 8'h07;
  localparam logic [7:0] OP_RING_COLLECT = 8'h08;
  localparam logic [7:0] OP_RING_SAME    = 8'h09;
  localparam logic [7:0] OP_EXPECT       = 8'h10;
  localparam logic [7:0] OP_PLAY         = 8'h11;
  localparam logic [7:0] OP_PLAY_WAIT    = 8'h12;
  localparam logic [7:0] OP_WAIT_RING    = 8'h21;
  localparam logic [7:0] OP_WAIT_NS      = 8'h22;
  localparam logic [7:0] OP_RESET        = 8'h30;
  localparam logic [7:0] OP_RESET_LATER  = 8'h31;
  localparam logic [7:0] OP_TICK_CLOCK   = 8'h40;
  localparam logic [7:0] OP_CLOCK_HOLD   = 8'h41;
  localparam logic [7:0] OP_SCAN_MODE    = 8'h42;
  localparam logic [7:0] OP_STEP_STD     = 8'h43;
  localparam logic [7:0] OP_RANDOM       = 8'h50;
  localparam logic [7:0] OP_LABEL        = 8'h70;
  localparam logic [7:0] OP_WATCHDOG     = 8'h71;
  localparam logic [7:0] OP_FIGURES      = 8'h80;
  localparam logic [7:0] OP_END          = 8'hFF;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                         clk_fast;
  logic                         clk_std;
  logic                         ring_clk;
  logic                         scan_clk;
  logic                         rst_n;
  logic                         ring_rst_n;
  logic                         scan_mode;
  logic                         scan_en;
  logic [7:0]                   scan_in;
  logic [7:0]                   scan_out;
  logic [4*MAX_LANES*16-1:0]    col_code;
  logic [3:0]                   col_valid;
  logic [3:0]                   col_signal;
  logic [3:0]                   col_line_start;
  logic [3:0]                   col_frame_start;
  logic [4*MAX_SLOTS*12-1:0]    isp_pixel;
  logic [4*MAX_SLOTS-1:0]       isp_valid;
  logic [3:0]                   isp_line_start;
  logic [3:0]                   isp_line_end;
  logic [3:0]                   isp_frame_start;
  logic [3:0]                   isp_frame_end;
  logic                         ring_in_valid;
  logic [31:0]                  ring_in_data;
  logic                         ring_out_valid;
  logic [31:0]                  ring_out_data;

  greiz_cdp dut (
    .clk_fast        (clk_fast),
    .clk_std         (clk_std),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .col_code        (col_code),
    .col_valid       (col_valid),
    .col_signal      (col_signal),
    .col_line_start  (col_line_start),
    .col_frame_start (col_frame_start),
    .isp_pixel       (isp_pixel),
    .isp_valid       (isp_valid),
    .isp_line_start  (isp_line_start),
    .isp_line_end    (isp_line_end),
    .isp_frame_start (isp_frame_start),
    .isp_frame_end   (isp_frame_end),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int    lanes;
  int    slots;
  string test_name;
  int    seed;
  int    errors;
  logic  verbose;
  real   fast_period;
  real   deadline;

  logic [127:0]          commands [0:CMD_DEPTH-1];
  logic [ENTRY_BITS-1:0] stimulus [0:IN_DEPTH-1];
  logic [BEAT_BITS-1:0]  expected [0:OUT_DEPTH-1];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic hold_fast;
  logic hold_std;
  logic tick_std;
  wire  tick_clk = tick_std ? clk_std : clk_fast;

  // Edges are offset so that no core edge meets a ring edge, and inputs change
  // on falling edges, half a period from the capturing edge.
  initial begin
    clk_fast = 1'b0;
    #0.25;
    forever begin
      if (!hold_fast) clk_fast = 1'b1;
      #(fast_period / 2.0);
      clk_fast = 1'b0;
      #(fast_period / 2.0);
    end
  end

  initial begin
    clk_std = 1'b0;
    #0.1;
    forever begin
      if (!hold_std) clk_std = 1'b1;
      #0.625;
      clk_std = 1'b0;
      #0.625;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    #2.5;
    forever begin
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
      #5.0;
    end
  end

  function automatic real tick_period();
    return tick_std ? 1.25 : fast_period;
  endfunction

  // ==========================================================================
  // Messages
  // ==========================================================================

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR %0t ps: %s", $time, text);
    if (errors == MAX_ERRORS) $display("ERROR further errors are counted only");
  endtask

  task automatic finish_bench();
    $display("errors %0d", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  initial begin
    deadline = 1.0e6;
    forever begin
      #1000.0;
      if ($realtime > deadline) begin
        fail("watchdog expired");
        finish_bench();
      end
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ==========================================================================
  // Column bus
  // ==========================================================================

  task automatic drive_partition(input int p, input logic [PART_BITS-1:0] field);
    col_valid[p]       = field[0];
    col_signal[p]      = field[1];
    col_line_start[p]  = field[2];
    col_frame_start[p] = field[3];
    for (int l = 0; l < MAX_LANES; l++) begin
      if (l < lanes) col_code[(p * lanes + l) * 16 +: 16] = field[4 + 16 * l +: 16];
    end
  endtask

  task automatic drive_idle();
    col_code        = '0;
    col_valid       = '0;
    col_signal      = '0;
    col_line_start  = '0;
    col_frame_start = '0;
  endtask

  // Partition fields are lanes x 16 + 4 bits wide in the files.
  task automatic drive_entry(input logic [ENTRY_BITS-1:0] entry, input logic broadcast);
    logic [ENTRY_BITS-1:0] field;
    int                    width;
    width = lanes * 16 + 4;
    for (int p = 0; p < 4; p++) begin
      field = entry >> (broadcast ? 0 : width * p);
      field &= (ENTRY_BITS'(1) << width) - 1;
      drive_partition(p, PART_BITS'(field));
    end
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  logic        pending_check [4];
  int          pending_start [4];
  int          pending_count [4];
  logic        check_on [4];
  int          pointer [4];
  int          stop_at [4];
  realtime     play_start;
  logic        figures_on;
  longint      figure_pixels;
  realtime     figure_first;
  realtime     figure_last;
  int          latency_max;
  logic        quiet_check;
  logic        monitor_on;

  function automatic logic [11:0] slot_pixel(input int p, input int s);
    return isp_pixel[(p * slots + s) * 12 +: 12];
  endfunction

  always @(negedge tick_clk) begin
    for (int p = 0; p < 4 && monitor_on; p++) begin
      logic [3:0]  marks;
      logic [3:0]  valid;
      logic [35:0] pixels;
      logic        busy;
      marks  = {isp_frame_end[p], isp_frame_start[p], isp_line_end[p], isp_line_start[p]};
      valid  = '0;
      pixels = '0;
      for (int s = 0; s < MAX_SLOTS; s++) begin
        if (s < slots) begin
          valid[s]           = isp_valid[p * slots + s];
          pixels[12 * s +: 12] = slot_pixel(p, s);
        end
      end
      busy = (marks != 0) || (valid != 0) || (pixels != 0);

      if (quiet_check && busy)
        fail($sformatf("P%0d output active while rst_n is low", p));

      if (valid == 0) begin
        if (busy) fail($sformatf("P%0d marks %h pixels %h without a valid slot", p, marks, pixels));
      end else begin
        for (int s = 0; s < MAX_SLOTS; s++) begin
          if (s < slots && !valid[s] && pixels[12 * s +: 12] != 0)
            fail($sformatf("P%0d slot %0d pixel %h without its valid", p, s, pixels[12 * s +: 12]));
        end
        if (check_on[p]) check_beat(p, marks, valid, pixels);
      end
    end
  end

  task automatic check_beat(input int p, input logic [3:0] marks, input logic [3:0] valid,
                            input logic [35:0] pixels);
    logic [BEAT_BITS-1:0] beat;
    logic [3:0]           want_marks;
    logic [3:0]           want_valid;
    logic [35:0]          want_pixels;
    int                   signal_index;
    int                   latency;
    int                   pixel_bits;

    if (pointer[p] >= stop_at[p]) begin
      fail($sformatf("P%0d unexpected beat marks %h valid %h pixels %h", p, marks, valid, pixels));
      return;
    end

    pixel_bits   = slots * 12;
    beat         = expected[pointer[p]];
    want_pixels  = '0;
    want_pixels  = 36'(beat & ((BEAT_BITS'(1) << pixel_bits) - 1));
    want_valid   = 4'(beat >> pixel_bits);
    want_marks   = 4'(beat >> (pixel_bits + 4));
    signal_index = int'(20'(beat >> (pixel_bits + 8)));

    if (marks != want_marks || valid != want_valid || pixels != want_pixels)
      fail($sformatf("P%0d beat %0d: marks %h valid %h pixels %h, expected marks %h valid %h pixels %h",
                     p, pointer[p], marks, valid, pixels, want_marks, want_valid, want_pixels));

    latency = int'(($realtime - play_start) / tick_period() + 0.5) - signal_index;
    if (latency > latency_max) latency_max = latency;
    if (latency > 10)
      fail($sformatf("P%0d beat %0d: latency %0d cycles", p, pointer[p], latency));

    if (figures_on) begin
      if (figure_pixels == 0) figure_first = $realtime;
      figure_last = $realtime;
      for (int s = 0; s < MAX_SLOTS; s++) figure_pixels += valid[s];
    end
    pointer[p]++;
  endtask

  // ==========================================================================
  // Play
  // ==========================================================================

  logic play_busy;

  // An entry with every sideband nibble at 0 is idle, and its lane 0 word of
  // P0 counts the idle cycles that follow it.
  function automatic logic idle_entry(input logic [ENTRY_BITS-1:0] entry);
    int width;
    width = lanes * 16 + 4;
    for (int p = 0; p < 4; p++) begin
      if (4'(entry >> (width * p)) != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic play_inputs(input int flags, input int start, input int count, input int repeats);
    logic [ENTRY_BITS-1:0] entry;
    if (!flags[2]) @(negedge tick_clk);
    play_start = $realtime;
    if (verbose) $display("%0t ps: play %0d entries from %0d", $time, count, start);
    for (int r = 0; r < repeats; r++) begin
      for (int i = start; i < start + count; i++) begin
        int idle_cycles;
        entry       = stimulus[i];
        idle_cycles = 0;
        if (idle_entry(entry)) idle_cycles = int'(entry[19:4]);
        for (int t = 0; t <= idle_cycles; t++) begin
          drive_entry(entry, flags[4]);
          @(negedge tick_clk);
        end
      end
    end
    drive_idle();
    play_busy = 1'b0;
  endtask

  function automatic logic outputs_complete();
    for (int p = 0; p < 4; p++) begin
      if (check_on[p] && pointer[p] < stop_at[p]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_outputs();
    int waited;
    waited = 0;
    while (!outputs_complete() && waited < 400) begin
      @(negedge tick_clk);
      waited++;
    end
    for (int p = 0; p < 4; p++) begin
      if (check_on[p] && pointer[p] < stop_at[p])
        fail($sformatf("P%0d gave %0d of %0d beats", p, pointer[p] - (stop_at[p] - pending_count[p]),
                       pending_count[p]));
    end
    repeat (20) @(negedge tick_clk);
  endtask

  task automatic play(input int flags, input int start, input int count, input int repeats);
    for (int p = 0; p < 4; p++) begin
      check_on[p]      = pending_check[p];
      pointer[p]       = pending_start[p];
      stop_at[p]       = pending_start[p] + pending_count[p];
      pending_check[p] = 1'b0;
    end
    figures_on = flags[3];
    play_busy  = 1'b1;
    if (flags[1]) begin
      fork
        play_inputs(flags, start, count, repeats);
      join_none
    end else begin
      play_inputs(flags, start, count, repeats);
      wait_outputs();
    end
  endtask

  task automatic play_wait();
    while (play_busy) @(negedge tick_clk);
    wait_outputs();
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic [31:0] returned [$];
  int          collect_state;
  int          ring_cycles;
  int          ring_cycles_saved;

  always @(negedge ring_clk) begin
    if (monitor_on && ring_out_valid) returned.push_back(ring_out_data);
  end

  // Ring outputs leave flops of the ring domain, whose clock is scan_clk in
  // scan_mode, so they change only at its rising edges.
  realtime ring_edge;
  realtime scan_edge;

  always @(posedge ring_clk) ring_edge = $realtime;
  always @(posedge scan_clk) scan_edge = $realtime;

  always @(ring_out_valid or ring_out_data) begin
    if (monitor_on && $realtime != (scan_mode ? scan_edge : ring_edge))
      fail($sformatf("ring output %b %h changed off a rising edge of the %s", ring_out_valid,
                     ring_out_data, scan_mode ? "scan clock" : "ring clock"));
  end

  task automatic ring_send(input logic [31:0] frame, input logic now);
    if (!now) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = frame;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic ring_receive(input int timeout, output logic [31:0] frame, output logic received);
    int waited;
    waited = 0;
    while (returned.size() == 0 && waited < timeout) begin
      @(negedge ring_clk);
      waited++;
    end
    received    = returned.size() != 0;
    frame       = received ? returned.pop_front() : '0;
    ring_cycles = waited;
  endtask

  // A frame that passes every node takes one ring cycle in each, on ring_clk
  // or, in scan_mode, on scan_clk. The count of the last access is kept, or
  // compared with the one kept.
  task automatic ring_same(input logic compare);
    if (!compare) ring_cycles_saved = ring_cycles;
    else if (ring_cycles != ring_cycles_saved)
      fail($sformatf("ring frame took %0d ring cycles, %0d before", ring_cycles, ring_cycles_saved));
  endtask

  function automatic int ring_timeout(input logic [23:0] a);
    return a[15:0] != 0 ? int'(a[15:0]) : 400;
  endfunction

  task automatic ring_access(input logic [23:0] a, input logic [31:0] frame, input logic [31:0] want,
                             input logic [31:0] mask);
    logic [31:0] answer;
    logic        received;
    ring_send(frame, 1'b0);
    ring_receive(ring_timeout(a), answer, received);
    if (!received) fail($sformatf("ring frame %h: no answer", frame));
    else if ((answer & mask) != (want & mask))
      fail($sformatf("ring frame %h: answer %h, expected %h under mask %h", frame, answer, want, mask));
  endtask

  // Bits 3:0 of a list the allowed states of the last collected write (bit 0
  // not returned, bit 1 returned done, bit 2 returned with error), and bits
  // 7:4 the states in which only the first value may be read. With a at 0
  // either value is accepted.
  task automatic ring_either(input logic [23:0] a, input logic [31:0] frame, input logic [31:0] first,
                             input logic [31:0] second);
    logic [31:0] answer;
    logic        received;
    if (a[3:0] != 0 && !a[collect_state])
      fail($sformatf("ring frame %h: earlier write ended in state %0d", frame, collect_state));
    ring_send(frame, 1'b0);
    ring_receive(400, answer, received);
    if (!received) fail($sformatf("ring frame %h: no answer", frame));
    else if (a[3:0] != 0 && a[4 + collect_state]) begin
      if (answer != first)
        fail($sformatf("ring frame %h: answer %h, expected %h (state %0d)", frame, answer, first,
                       collect_state));
    end else if (answer != first && answer != second)
      fail($sformatf("ring frame %h: answer %h, expected %h or %h", frame, answer, first, second));
  endtask

  task automatic ring_expect(input int timeout, input logic [31:0] want, input logic [31:0] mask);
    int waited;
    int found;
    waited = 0;
    found  = -1;
    while (found < 0) begin
      foreach (returned[i]) begin
        if (found < 0 && (returned[i] & mask) == (want & mask)) found = i;
      end
      if (found >= 0 || waited >= timeout) break;
      @(negedge ring_clk);
      waited++;
    end
    if (found < 0) fail($sformatf("ring: no frame %h under mask %h", want, mask));
    else returned.delete(found);
  endtask

  task automatic ring_quiet(input int cycles);
    repeat (cycles) @(negedge ring_clk);
    while (returned.size() != 0) begin
      fail($sformatf("ring: unexpected frame %h", returned.pop_front()));
    end
  endtask

  task automatic ring_poll(input int tries, input logic [31:0] frame, input logic [31:0] want,
                           input logic [31:0] mask);
    logic [31:0] answer;
    logic        received;
    for (int i = 0; i < tries; i++) begin
      ring_send(frame, 1'b0);
      ring_receive(400, answer, received);
      if (!received) begin
        fail($sformatf("ring poll %h: no answer", frame));
        return;
      end
      if ((answer & mask) == (want & mask)) return;
    end
    fail($sformatf("ring poll %h: still %h after %0d tries", frame, answer, tries));
  endtask

  task automatic ring_collect(input int cycles, input logic [31:0] want, input logic [31:0] mask);
    repeat (cycles) @(negedge ring_clk);
    collect_state = 0;
    foreach (returned[i]) begin
      if (collect_state == 0 && (returned[i] & mask) == (want & mask))
        collect_state = returned[i][31] ? 2 : 1;
    end
    if (verbose) $display("%0t ps: collected state %0d", $time, collect_state);
    returned.delete();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The reset is asserted and released on falling edges of its reference
  // clock (the bench tick or ring_clk), so a transfer can start in the same
  // step as the release. On clk_fast the outputs are checked from the first
  // core edge in reset. A reset in standard mode first moves the core clock
  // to clk_fast, which stops it for a few cycles, so there the check waits
  // 10 ns.
  task automatic reference_edge(input int reference);
    if (reference == 1) @(negedge ring_clk);
    else @(negedge tick_clk);
  endtask

  task automatic apply_reset(input int which, input int length_ps, input int reference);
    int      period_ps;
    int      edges;
    realtime start;
    period_ps = reference == 1 ? 10000 : int'(tick_period() * 1000.0);
    edges     = (length_ps + period_ps - 1) / period_ps;
    reference_edge(reference);
    if (verbose) $display("%0t ps: reset %0d for %0d ps", $time, which, length_ps);
    start = $realtime;
    if (which[0]) rst_n = 1'b0;
    if (which[1]) ring_rst_n = 1'b0;
    for (int i = 0; i < edges; i++) begin
      reference_edge(reference);
      quiet_check = which[0] && ($realtime - start >= (tick_std ? 10.0 : fast_period)) && i < edges - 1;
    end
    if (which[0]) rst_n = 1'b1;
    if (which[1]) ring_rst_n = 1'b1;
  endtask

  // scan_mode changes only while both resets are asserted.
  task automatic set_scan_mode(input logic value);
    @(negedge ring_clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #50.0;
    scan_mode  = value;
    #50.0;
    @(negedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Clock steps
  // ==========================================================================

  // clk_std, held low, runs for a number of rising edges and stops low again
  task automatic step_std(input int edges);
    hold_std = 1'b0;
    repeat (edges) @(posedge clk_std);
    hold_std = 1'b1;
  endtask

  // ==========================================================================
  // Random start state
  // ==========================================================================

  task automatic random_traffic(input int cycles);
    logic [7:0] addresses [12];
    addresses = '{8'h01, 8'h02, 8'h04, 8'h05, 8'h06, 8'h07, 8'h09, 8'h10, 8'h11, 8'h12, 8'h13, 8'h17};
    fork
      begin
        for (int i = 0; i < cycles; i++) begin
          for (int p = 0; p < 4; p++) begin
            logic [31:0] r;
            r = next_random();
            col_valid[p]       = r[0] | r[1];
            col_signal[p]      = r[2];
            col_line_start[p]  = r[8:3] == 0;
            col_frame_start[p] = r[14:9] == 0;
            for (int l = 0; l < MAX_LANES; l++) begin
              if (l < lanes) col_code[(p * lanes + l) * 16 +: 16] = 16'(next_random());
            end
          end
          @(negedge tick_clk);
        end
        drive_idle();
      end
      begin
        for (int i = 0; i < cycles / 40; i++) begin
          logic [31:0] r;
          logic [31:0] frame;
          r     = next_random();
          frame = {3'b000, r[0], 3'(r[3:1] % 5), 2'b00, addresses[r[7:4] % 12], 16'(next_random())};
          ring_send(frame, 1'b0);
          repeat (int'(r[10:8])) @(negedge ring_clk);
        end
      end
    join
  endtask

  // ==========================================================================
  // Lanes of the build
  // ==========================================================================

  // One step on P0 alone leaves as two ISP cycles holding LANES pixels in
  // all. A narrower build ignores the upper lane words, which fall on P1 while
  // P1 is idle, so the count does not depend on the guess.
  task automatic find_lanes();
    int found;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #100.0;
    @(negedge clk_fast);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(negedge clk_fast);
    col_valid[0]       = 1'b1;
    col_line_start[0]  = 1'b1;
    col_frame_start[0] = 1'b1;
    col_code           = {24{16'h0101}};
    @(negedge clk_fast);
    col_signal[0]      = 1'b1;
    col_line_start[0]  = 1'b0;
    col_frame_start[0] = 1'b0;
    col_code           = {24{16'h0505}};
    @(negedge clk_fast);
    drive_idle();
    found = 0;
    repeat (20) begin
      @(negedge clk_fast);
      found += $countones(isp_valid);
    end
    lanes = found;
    slots = (lanes + 1) / 2;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
  endtask

  // ==========================================================================
  // Command loop
  // ==========================================================================

  string path;

  task automatic run_commands();
    int    index;
    string text;
    index = 0;
    forever begin
      logic [127:0] command;
      logic [7:0]   op;
      logic [23:0]  a;
      logic [31:0]  b;
      logic [31:0]  c;
      logic [31:0]  d;
      if (index >= CMD_DEPTH) begin
        fail("command list without an end");
        return;
      end
      command = commands[index];
      op      = command[127:120];
      a       = command[119:96];
      b       = command[95:64];
      c       = command[63:32];
      d       = command[31:0];
      index++;
      case (op)
        OP_RING:         ring_access(a, b, c, d);
        OP_RING_EITHER:  ring_either(a, b, c, d);
        OP_RING_SEND:    ring_send(b, a[2]);
        OP_RING_EXPECT:  ring_expect(ring_timeout(a), c, d);
        OP_RING_QUIET:   ring_quiet(int'(a));
        OP_RING_POLL:    ring_poll(int'(a), b, c, d);
        OP_RING_FLUSH: begin
          returned.delete();
          collect_state = 0;
        end
        OP_RING_COLLECT: ring_collect(int'(a), c, d);
        OP_RING_SAME:    ring_same(a[0]);
        OP_EXPECT: begin
          pending_check[a[1:0]] = 1'b1;
          pending_start[a[1:0]] = int'(b);
          pending_count[a[1:0]] = int'(c);
        end
        OP_PLAY:         play(int'(a), int'(b), int'(c), d == 0 ? 1 : int'(d));
        OP_PLAY_WAIT:    play_wait();
        OP_WAIT_RING:    repeat (int'(a)) @(negedge ring_clk);
        OP_WAIT_NS:      #(real'(a));
        OP_RESET:        apply_reset(int'(a), int'(b), int'(c));
        OP_RESET_LATER: begin
          fork
            begin
              #(real'(d) / 1000.0);
              apply_reset(int'(a), int'(b), int'(c));
            end
          join_none
        end
        OP_TICK_CLOCK:   tick_std = a[0];
        OP_CLOCK_HOLD: begin
          if (a[0]) hold_fast = b[0];
          if (a[1]) hold_std = b[0];
        end
        OP_SCAN_MODE:    set_scan_mode(a[0]);
        OP_STEP_STD:     step_std(int'(a));
        OP_RANDOM:       random_traffic(int'(a));
        OP_LABEL: begin
          text = "";
          for (int i = 11; i >= 0; i--) begin
            logic [7:0] character;
            character = 8'({b, c, d} >> (8 * i));
            text = {text, string'(character)};
          end
          $display("-- %s", text);
        end
        OP_WATCHDOG:     deadline = $realtime + 1000.0 * real'(a);
        OP_FIGURES: begin
          real rate;
          real needed;
          rate   = figure_last > figure_first ? real'(figure_pixels) / (figure_last - figure_first) : 0.0;
          needed = 0.99 * 2.0 * real'(lanes) / fast_period;
          $display("FIGURE gpixel_per_s %0.3f", rate);
          $display("FIGURE latency_cycles %0d", latency_max);
          if (rate < needed) fail($sformatf("throughput %0.3f pixels/ns, below %0.3f", rate, needed));
        end
        OP_END:          return;
        default: begin
          fail($sformatf("command %0d: unknown operation %h", index - 1, op));
          return;
        end
      endcase
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    errors        = 0;
    lanes         = 0;
    slots         = 0;
    fast_period   = 1.0;
    seed          = 1;
    test_name     = "workload";
    hold_fast     = 1'b0;
    hold_std      = 1'b0;
    tick_std      = 1'b0;
    quiet_check   = 1'b0;
    monitor_on    = 1'b0;
    play_busy     = 1'b0;
    figures_on    = 1'b0;
    figure_pixels = 0;
    latency_max   = 0;
    collect_state = 0;
    ring_cycles   = 0;
    for (int p = 0; p < 4; p++) begin
      pending_check[p] = 1'b0;
      check_on[p]      = 1'b0;
      pointer[p]       = 0;
      stop_at[p]       = 0;
    end

    verbose = $test$plusargs("verbose");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", fast_period));
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    if (random_state == 0) random_state = 1;

    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    drive_idle();

    find_lanes();
    $display("test %s, LANES %0d, seed %0d", test_name, lanes, seed);
    if (lanes < 3 || lanes > MAX_LANES) begin
      fail($sformatf("the probe line gave %0d pixels, which fits no accepted LANES", lanes));
      finish_bench();
    end

    for (int i = 0; i < CMD_DEPTH; i++) commands[i] = '0;
    path = $sformatf("tests/cases/lanes%0d/%s", lanes, test_name);
    $readmemh({path, ".cmd"}, commands);
    $readmemh({path, ".in"}, stimulus);
    $readmemh({path, ".out"}, expected);
    if (commands[0][127:120] == 8'h00) begin
      fail($sformatf("no commands in %s.cmd", path));
      finish_bench();
    end

    monitor_on = 1'b1;
    run_commands();
    finish_bench();
  end

endmodule
