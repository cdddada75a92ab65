// ============================================================================
// cdp_switch_tb.sv : clock switch bench of all five greiz_cdp muxes
// ============================================================================

`timescale 1ps/1ps

module cdp_switch_tb;

  localparam int     LEVELS = 5;
  localparam int     FAST   = 0;
  localparam int     STD    = 1;
  localparam int     SCAN   = 2;
  localparam longint NONE   = -1;
  localparam longint LONGEST_PS = 64'h7fff_ffff_ffff_ffff;

  // Twelve cycles of the slower clock of each switch
  localparam longint PLL_LIMIT_PS  = 15000;
  localparam longint SCAN_LIMIT_PS = 120000;

  localparam longint RESET_PS   = 40000;
  localparam int     RING_WAIT  = 400;
  localparam logic [7:0] MODE   = 8'h01;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic clk_fast;
  logic clk_std;
  logic scan_clk;
  logic ring_clk;

  clock_source #(.HIGH_PS(500),  .LOW_PS(500),  .START_PS(0))    u_fast (.clock(clk_fast));
  clock_source #(.HIGH_PS(625),  .LOW_PS(625),  .START_PS(333))  u_std  (.clock(clk_std));
  clock_source #(.HIGH_PS(5000), .LOW_PS(5000), .START_PS(2100)) u_scan (.clock(scan_clk));
  clock_source #(.HIGH_PS(5000), .LOW_PS(5000), .START_PS(3700)) u_ring (.clock(ring_clk));

  logic         rst_n           = 1'b0;
  logic         ring_rst_n      = 1'b0;
  logic         scan_mode       = 1'b0;
  logic         scan_en         = 1'b0;
  logic [7:0]   scan_in         = '0;
  logic [255:0] col_code        = '0;
  logic [3:0]   col_valid       = '0;
  logic [3:0]   col_signal      = '0;
  logic [3:0]   col_line_start  = '0;
  logic [3:0]   col_frame_start = '0;
  logic         ring_in_valid   = 1'b0;
  logic [31:0]  ring_in_data    = '0;

  logic [7:0]   scan_out;
  logic [95:0]  isp_pixel;
  logic [7:0]   isp_valid;
  logic [3:0]   isp_line_start;
  logic [3:0]   isp_line_end;
  logic [3:0]   isp_frame_start;
  logic [3:0]   isp_frame_end;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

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
  // Mux outputs and selects
  // ==========================================================================

  wire [LEVELS-1:0] core_clk   = {`P3_CORE_CLK, `P2_CORE_CLK, `P1_CORE_CLK, `P0_CORE_CLK, `TOP_CORE_CLK};
  wire [LEVELS-1:0] ring_clock = {`P3_RING_CLK, `P2_RING_CLK, `P1_RING_CLK, `P0_RING_CLK, `TOP_RING_CLK};
  wire [LEVELS-1:0] select_std = {`P3_SELECT, `P2_SELECT, `P1_SELECT, `P0_SELECT, `TOP_SELECT};

  logic armed        = 1'b0;
  logic watch_select = 1'b0;

  // Each select change starts a switch measurement at its own level, timed
  // from the change itself.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    longint switch_ps;

    clock_monitor u_core_monitor (
      .clock  (core_clk[level]),
      .source ({scan_clk, clk_std, clk_fast}),
      .armed  (armed)
    );

    clock_monitor u_ring_monitor (
      .clock  (ring_clock[level]),
      .source ({scan_clk, clk_std, clk_fast}),
      .armed  (armed)
    );

    always @(select_std[level]) begin
      if (watch_select) begin
        case (select_std[level])
          1'b1:    u_core_monitor.measure_switch(STD, $time, PLL_LIMIT_PS, "clk_std", switch_ps);
          1'b0:    u_core_monitor.measure_switch(FAST, $time, PLL_LIMIT_PS, "clk_fast", switch_ps);
          default: u_core_monitor.report_failure("unknown clock select");
        endcase
      end
    end
  end

  string level_name [0:LEVELS-1];

  initial begin
    level_name = '{"top", "p0", "p1", "p2", "p3"};
    g_level[0].u_core_monitor.label = "top core_clk";
    g_level[1].u_core_monitor.label = "p0 core_clk";
    g_level[2].u_core_monitor.label = "p1 core_clk";
    g_level[3].u_core_monitor.label = "p2 core_clk";
    g_level[4].u_core_monitor.label = "p3 core_clk";
    g_level[0].u_ring_monitor.label = "top ring_core_clk";
    g_level[1].u_ring_monitor.label = "p0 ring_core_clk";
    g_level[2].u_ring_monitor.label = "p1 ring_core_clk";
    g_level[3].u_ring_monitor.label = "p2 ring_core_clk";
    g_level[4].u_ring_monitor.label = "p3 ring_core_clk";
  end

  // ==========================================================================
  // Monitor access
  // ==========================================================================

  // Generate blocks are indexed by constants only, so the five monitors are
  // reached through these two tasks.
  task automatic open_windows();
    g_level[0].u_core_monitor.open_window();
    g_level[1].u_core_monitor.open_window();
    g_level[2].u_core_monitor.open_window();
    g_level[3].u_core_monitor.open_window();
    g_level[4].u_core_monitor.open_window();
    g_level[0].u_ring_monitor.open_window();
    g_level[1].u_ring_monitor.open_window();
    g_level[2].u_ring_monitor.open_window();
    g_level[3].u_ring_monitor.open_window();
    g_level[4].u_ring_monitor.open_window();
  endtask

  task automatic measure_all(input int index, input longint limit_ps, input string name);
    longint start;
    start = $time;
    fork
      g_level[0].u_core_monitor.measure_switch(index, start, limit_ps, name, g_level[0].switch_ps);
      g_level[1].u_core_monitor.measure_switch(index, start, limit_ps, name, g_level[1].switch_ps);
      g_level[2].u_core_monitor.measure_switch(index, start, limit_ps, name, g_level[2].switch_ps);
      g_level[3].u_core_monitor.measure_switch(index, start, limit_ps, name, g_level[3].switch_ps);
      g_level[4].u_core_monitor.measure_switch(index, start, limit_ps, name, g_level[4].switch_ps);
    join
  endtask

  // ==========================================================================
  // Scenario table
  // ==========================================================================

  string scenario = "";
  string rows [$];
  int    bench_failures = 0;

  function automatic string show(input longint value);
    if (value == NONE)
      return "-";
    if (value == LONGEST_PS)
      return "none";
    return $sformatf("%0d", value);
  endfunction

  function automatic string row(input string output_name, input longint high, input longint low,
                                input longint worst, input int switches);
    return $sformatf("%-24s %-20s %12s %12s %16s %9d", scenario, output_name,
                     show(high == LONGEST_PS ? NONE : high), show(low == LONGEST_PS ? NONE : low),
                     show(worst), switches);
  endfunction

  task automatic begin_scenario(input string name);
    scenario = name;
    open_windows();
  endtask

  task automatic end_scenario();
    rows.push_back(row("top core_clk", g_level[0].u_core_monitor.window_min_high,
                       g_level[0].u_core_monitor.window_min_low,
                       g_level[0].u_core_monitor.window_worst_switch,
                       g_level[0].u_core_monitor.window_switches));
    rows.push_back(row("p0 core_clk", g_level[1].u_core_monitor.window_min_high,
                       g_level[1].u_core_monitor.window_min_low,
                       g_level[1].u_core_monitor.window_worst_switch,
                       g_level[1].u_core_monitor.window_switches));
    rows.push_back(row("p1 core_clk", g_level[2].u_core_monitor.window_min_high,
                       g_level[2].u_core_monitor.window_min_low,
                       g_level[2].u_core_monitor.window_worst_switch,
                       g_level[2].u_core_monitor.window_switches));
    rows.push_back(row("p2 core_clk", g_level[3].u_core_monitor.window_min_high,
                       g_level[3].u_core_monitor.window_min_low,
                       g_level[3].u_core_monitor.window_worst_switch,
                       g_level[3].u_core_monitor.window_switches));
    rows.push_back(row("p3 core_clk", g_level[4].u_core_monitor.window_min_high,
                       g_level[4].u_core_monitor.window_min_low,
                       g_level[4].u_core_monitor.window_worst_switch,
                       g_level[4].u_core_monitor.window_switches));
    rows.push_back(row("top ring_core_clk", g_level[0].u_ring_monitor.window_min_high,
                       g_level[0].u_ring_monitor.window_min_low, NONE, 0));
    rows.push_back(row("p0 ring_core_clk", g_level[1].u_ring_monitor.window_min_high,
                       g_level[1].u_ring_monitor.window_min_low, NONE, 0));
    rows.push_back(row("p1 ring_core_clk", g_level[2].u_ring_monitor.window_min_high,
                       g_level[2].u_ring_monitor.window_min_low, NONE, 0));
    rows.push_back(row("p2 ring_core_clk", g_level[3].u_ring_monitor.window_min_high,
                       g_level[3].u_ring_monitor.window_min_low, NONE, 0));
    rows.push_back(row("p3 ring_core_clk", g_level[4].u_ring_monitor.window_min_high,
                       g_level[4].u_ring_monitor.window_min_low, NONE, 0));
  endtask

  function automatic int monitor_failures();
    return g_level[0].u_core_monitor.failures + g_level[1].u_core_monitor.failures
         + g_level[2].u_core_monitor.failures + g_level[3].u_core_monitor.failures
         + g_level[4].u_core_monitor.failures + g_level[0].u_ring_monitor.failures
         + g_level[1].u_ring_monitor.failures + g_level[2].u_ring_monitor.failures
         + g_level[3].u_ring_monitor.failures + g_level[4].u_ring_monitor.failures;
  endfunction

  task automatic bench_failure(input string text);
    bench_failures++;
    $display("FAIL bench %0s at %0t ps", text, $time);
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================

  // One frame in flight. Inputs change on the falling edge of ring_clk and
  // the returning frame is sampled there too.
  task automatic ring_access(input logic write, input int level, input logic [7:0] address,
                             input logic [15:0] data, output logic [15:0] reply);
    logic [31:0] frame;
    bit          returned;
    frame    = {1'b0, 1'b0, write, level[2:0], 2'b00, address, data};
    returned = 1'b0;
    reply    = 'x;

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = frame;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    for (int cycle = 0; cycle < RING_WAIT && !returned; cycle++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        returned = 1'b1;
        reply    = ring_out_data[15:0];
        if (ring_out_data[31:30] !== 2'b01)
          bench_failure($sformatf("ring frame %h to %0s came back as %h", frame, level_name[level],
                                  ring_out_data));
      end
    end
    if (!returned)
      bench_failure($sformatf("ring frame %h to %0s did not come back", frame, level_name[level]));
  endtask

  task automatic write_mode(input int level, input logic value);
    logic [15:0] reply;
    ring_access(1'b1, level, MODE, {15'b0, value}, reply);
  endtask

  task automatic check_mode(input logic value);
    logic [15:0] reply;
    for (int level = 0; level < LEVELS; level++) begin
      ring_access(1'b0, level, MODE, 16'h0000, reply);
      if (reply !== {15'b0, value})
        bench_failure($sformatf("MODE of %0s reads %h, expected %0d", level_name[level], reply, value));
    end
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================

  // The next clk_std rising edge comes offset_ps after a clk_fast rising
  // edge. Only called while every level runs on clk_fast.
  task automatic align_std(input longint offset_ps);
    u_std.hold_low = 1'b1;
    #3000;
    @(posedge clk_fast);
    #(offset_ps);
    u_std.hold_low = 1'b0;
  endtask

  // ring_clk is stretched before each write so that successive writes land
  // on each of the five clk_fast cycles of the common 5 ns period. A
  // stretch only lengthens a low phase of the asynchronous ring clock.
  task automatic all_levels(input logic value);
    for (int level = 0; level < LEVELS; level++) begin
      u_ring.stretch_ps = 1000 * level + 1;
      #10000;
      write_mode(level, value);
    end
    #60000;
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  task automatic run_pll_switch(input longint offset_ps);
    begin_scenario($sformatf("pll_switch_offset_%0d", offset_ps));
    align_std(offset_ps);
    watch_select = 1'b1;
    all_levels(1'b1);
    all_levels(1'b0);
    watch_select = 1'b0;
    end_scenario();
  endtask

  // rst_n alone, with clk_std stopped at either level. Every level must get
  // clk_fast from the reset.
  task automatic run_reset_stopped(input string name, input bit stop_high);
    begin_scenario(name);
    watch_select = 1'b1;
    all_levels(1'b1);
    watch_select = 1'b0;
    if (stop_high)
      u_std.hold_high = 1'b1;
    else
      u_std.hold_low = 1'b1;
    #5000;
    rst_n = 1'b0;
    fork
      measure_all(FAST, PLL_LIMIT_PS, "clk_fast");
      #(RESET_PS);
    join
    rst_n = 1'b1;
    #20000;
    u_std.hold_high = 1'b0;
    u_std.hold_low  = 1'b0;
    #20000;
    check_mode(1'b0);
    end_scenario();
  endtask

  task automatic run_std_stop_start();
    begin_scenario("std_stop_start");
    watch_select = 1'b1;
    all_levels(1'b1);
    u_std.hold_low = 1'b1;
    #30000;
    u_std.hold_low = 1'b0;
    #20000;
    u_std.hold_high = 1'b1;
    #30000;
    u_std.hold_high = 1'b0;
    #20000;
    all_levels(1'b0);
    watch_select = 1'b0;
    end_scenario();
  endtask

  // scan_en leads scan_mode by one scan_clk cycle on entry and lags it on
  // exit, or the other way round. Both resets are held across each scan_mode
  // change. The changes fall 7.1 ns after a scan_clk rising edge, where
  // scan_clk and ring_clk are both low.
  task automatic set_scan(input logic value, input bit enable_first);
    @(posedge scan_clk);
    #7100;
    if (enable_first)
      scan_en = value;
    else
      scan_mode = value;
    @(posedge scan_clk);
    #7100;
    if (enable_first)
      scan_mode = value;
    else
      scan_en = value;
  endtask

  task automatic run_scan(input string name, input bit enable_leads);
    begin_scenario(name);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      set_scan(1'b1, enable_leads);
      begin
        wait (scan_mode === 1'b1);
        measure_all(SCAN, SCAN_LIMIT_PS, "scan_clk");
      end
      begin
        wait (scan_mode === 1'b1);
        #(RESET_PS);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
      end
    join

    // shift, capture, shift
    scan_en = 1'b1;
    repeat (8) @(posedge scan_clk);
    #7100;
    scan_en = 1'b0;
    @(posedge scan_clk);
    #7100;
    scan_en = 1'b1;
    repeat (4) @(posedge scan_clk);

    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      set_scan(1'b0, !enable_leads);
      begin
        wait (scan_mode === 1'b0);
        measure_all(FAST, SCAN_LIMIT_PS, "clk_fast");
      end
      begin
        wait (scan_mode === 1'b0);
        #(RESET_PS);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
      end
    join
    #20000;

    // the levels answer on the ring and switch again after test
    watch_select = 1'b1;
    all_levels(1'b1);
    all_levels(1'b0);
    watch_select = 1'b0;
    end_scenario();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string  sdf_file;
  longint window_ps;
  longint tolerance_ps;

  initial begin
`ifdef SDF
    if ($value$plusargs("sdf=%s", sdf_file))
      $sdf_annotate(sdf_file, dut);
    if ($value$plusargs("channel_sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut.u_channel0);
      $sdf_annotate(sdf_file, dut.u_channel1);
      $sdf_annotate(sdf_file, dut.u_channel2);
      $sdf_annotate(sdf_file, dut.u_channel3);
    end
`endif
    if ($value$plusargs("source_window_ps=%d", window_ps)) begin
      g_level[0].u_core_monitor.source_window_ps = window_ps;
      g_level[1].u_core_monitor.source_window_ps = window_ps;
      g_level[2].u_core_monitor.source_window_ps = window_ps;
      g_level[3].u_core_monitor.source_window_ps = window_ps;
      g_level[4].u_core_monitor.source_window_ps = window_ps;
    end
    if ($value$plusargs("tolerance_ps=%d", tolerance_ps)) begin
      g_level[0].u_core_monitor.tolerance_ps = tolerance_ps;
      g_level[1].u_core_monitor.tolerance_ps = tolerance_ps;
      g_level[2].u_core_monitor.tolerance_ps = tolerance_ps;
      g_level[3].u_core_monitor.tolerance_ps = tolerance_ps;
      g_level[4].u_core_monitor.tolerance_ps = tolerance_ps;
    end

    // power-up reset
    #(RESET_PS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #100000;
    armed = 1'b1;
    check_mode(1'b0);

    run_pll_switch(0);
    run_pll_switch(83);
    run_pll_switch(191);
    run_std_stop_start();
    run_reset_stopped("reset_std_stopped_low", 1'b0);
    run_reset_stopped("reset_std_stopped_high", 1'b1);
    run_scan("scan_enable_leads", 1'b1);
    run_scan("scan_enable_lags", 1'b0);

    $display("");
    $display("%-24s %-20s %12s %12s %16s %9s", "scenario", "output", "min_high_ps", "min_low_ps",
             "worst_switch_ps", "switches");
    for (int i = 0; i < rows.size(); i++)
      $display("%0s", rows[i]);
    $display("");
    if (monitor_failures() + bench_failures == 0) begin
      $display("SWITCH PASS cdp");
      $finish;
    end
    $display("SWITCH FAIL cdp: %0d failures", monitor_failures() + bench_failures);
    $fatal(1, "switch simulation failed");
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #200_000_000;
    $display("FAIL bench watchdog at %0t ps", $time);
    $fatal(1, "switch simulation hung");
  end

endmodule
