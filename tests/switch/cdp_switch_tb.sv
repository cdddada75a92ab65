// ============================================================================
// cdp_switch_tb.sv : clock switch bench of all five greiz_cdp muxes
// ============================================================================

`timescale 1ps/1ps

module cdp_switch_tb;

  localparam int     LEVELS       = 5;
  localparam int     OUTPUT_WIDTH = 20;
  localparam longint WATCHDOG_PS  = 200_000_000;

`include "switch_monitor.svh"
`include "switch_ring.svh"

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         scan_en         = 1'b0;
  logic [7:0]   scan_in         = '0;
  logic [255:0] col_code        = '0;
  logic [3:0]   col_valid       = '0;
  logic [3:0]   col_signal      = '0;
  logic [3:0]   col_line_start  = '0;
  logic [3:0]   col_frame_start = '0;

  logic [7:0]   scan_out;
  logic [95:0]  isp_pixel;
  logic [7:0]   isp_valid;
  logic [3:0]   isp_line_start;
  logic [3:0]   isp_line_end;
  logic [3:0]   isp_frame_start;
  logic [3:0]   isp_frame_end;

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

  // ==========================================================================
  // Register ring
  // ==========================================================================

  function automatic string target(input int level);
    return $sformatf(" to %0s", level_name[level]);
  endfunction

  task automatic write_mode(input int level, input logic value);
    logic [15:0] reply;
    ring_access(1'b1, level, target(level), MODE, {15'b0, value}, reply);
  endtask

  task automatic check_mode(input logic value);
    logic [15:0] reply;
    for (int level = 0; level < LEVELS; level++) begin
      ring_access(1'b0, level, target(level), MODE, 16'h0000, reply);
      if (reply !== {15'b0, value})
        bench_failure($sformatf("MODE of %0s reads %h, expected %0d", level_name[level], reply, value));
    end
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================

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

  task automatic enter_standard();
    watch_select = 1'b1;
    all_levels(1'b1);
    watch_select = 1'b0;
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

  task automatic run_std_stop_start();
    begin_scenario("std_stop_start");
    watch_select = 1'b1;
    all_levels(1'b1);
    pause_std();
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

    report("cdp", monitor_failures() + bench_failures);
  end

endmodule
