// ============================================================================
// switch_scenarios.svh : scenarios of the single-level switch benches
// ============================================================================

// Included after switch_monitor.svh by a bench with one core_clk and one
// ring_core_clk. The bench gives the steps that depend on how its select is
// written: write_mode, check_mode, enter_standard, enter_standard_on,
// enter_standard_before_reset and enter_fast.

  // ==========================================================================
  // Monitors
  // ==========================================================================

  longint switch_ps;

  clock_monitor #(.LABEL("core_clk")) u_core_monitor (
    .clock  (core_clk),
    .source ({scan_clk, clk_std, clk_fast}),
    .armed  (armed)
  );

  clock_monitor #(.LABEL("ring_core_clk")) u_ring_monitor (
    .clock  (ring_core_clk),
    .source ({scan_clk, clk_std, clk_fast}),
    .armed  (armed)
  );

  task automatic set_monitor_limits();
    longint window_ps;
    longint tolerance_ps;
    if ($value$plusargs("source_window_ps=%d", window_ps)) begin
      u_core_monitor.source_window_ps = window_ps;
      u_ring_monitor.source_window_ps = window_ps;
    end
    if ($value$plusargs("tolerance_ps=%d", tolerance_ps)) begin
      u_core_monitor.tolerance_ps = tolerance_ps;
      u_ring_monitor.tolerance_ps = tolerance_ps;
    end
  endtask

  task automatic measure_all(input int index, input longint limit_ps, input string name);
    u_core_monitor.measure_switch(index, $time, limit_ps, name, switch_ps);
  endtask

  task automatic begin_scenario(input string name);
    scenario = name;
    $display("scenario %0s at %0t ps", name, $time);
    $fflush;
    u_core_monitor.open_window();
    u_ring_monitor.open_window();
  endtask

  task automatic end_scenario();
    rows.push_back(row("core_clk", u_core_monitor.window_min_high, u_core_monitor.window_min_low,
                       u_core_monitor.window_worst_switch, u_core_monitor.window_switches));
    rows.push_back(row("ring_core_clk", u_ring_monitor.window_min_high, u_ring_monitor.window_min_low,
                       u_ring_monitor.window_worst_switch, u_ring_monitor.window_switches));
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  // Phase offsets below 250 ps cover every alignment of the two PLL clocks,
  // since their periods differ by 250 ps.
  task automatic run_phase_sweep();
    longint offsets [0:5];
    offsets = '{0, 1, 37, 125, 199, 249};
    for (int i = 0; i < 6; i++) begin
      begin_scenario($sformatf("pll_switch_offset_%0d", offsets[i]));
      for (int cycle = 0; cycle < 5; cycle++) begin
        align_std(offsets[i]);
        enter_standard_on(cycle);
        enter_fast(cycle);
      end
      end_scenario();
    end
    check_mode(1'b0);
  endtask

  // rst_n alone in standard mode with both PLL clocks running
  task automatic run_reset_running();
    begin_scenario("reset_in_standard");
    for (int i = 0; i < 4; i++) begin
      enter_standard_before_reset(i);
      pulse_reset();
      check_mode(1'b0);
    end
    end_scenario();
  endtask

  // clk_std stops and starts while selected, and while requested but not
  // yet running. The second switch is timed from the restart.
  task automatic run_std_stop_start();
    begin_scenario("std_stop_start");
    enter_standard();
    pause_std();
    enter_fast(1);

    u_std.hold_low = 1'b1;
    #5000;
    write_mode(1'b1);
    #30000;
    u_std.hold_low = 1'b0;
    measure_all(STD, PLL_LIMIT_PS, "clk_std");
    #20000;
    enter_fast(2);
    end_scenario();
  endtask

  // scan_mode changes offset_ps after a scan_clk rising edge, with rst_n
  // asserted and, where the sequence follows the specification, ring_rst_n
  // too. scan_en changes one scan_clk cycle earlier or later at the same
  // offset. The switch is timed from the scan_mode change.
  task automatic set_scan_mode(input logic value, input longint offset_ps, input bit ring_reset,
                               input bit enable_first, input int index, input string name);
    @(posedge scan_clk);
    rst_n = 1'b0;
    if (ring_reset)
      ring_rst_n = 1'b0;
    #(offset_ps);
    if (enable_first) begin
      scan_en = value;
      @(posedge scan_clk);
      #(offset_ps);
    end
    scan_mode = value;
    fork
      measure_all(index, SCAN_LIMIT_PS, name);
      begin
        if (!enable_first) begin
          @(posedge scan_clk);
          #(offset_ps);
          scan_en = value;
        end
      end
      begin
        #(RESET_PS);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // The changes are placed at several points of the ring_clk and scan_clk
  // cycles, since the ring scan mux is a plain mux. ring_clk rises 1.6 ns
  // after scan_clk, so an exit 5.1 ns after a scan_clk rising edge meets
  // ring_clk high just after scan_clk has fallen, and one 2.9 ns after it
  // meets both high. scan_en leads scan_mode on entry and lags it on exit,
  // or the other way round.
  task automatic run_scan(input string name, input longint entry_ps, input longint exit_ps,
                          input bit from_std, input bit ring_reset, input bit enable_leads);
    begin_scenario(name);
    if (from_std)
      enter_standard();
    set_scan_mode(1'b1, entry_ps, ring_reset, enable_leads, SCAN, "scan_clk");

    // shift, capture, shift
    repeat (4) @(posedge scan_clk);
    #(entry_ps);
    scan_en = 1'b0;
    @(posedge scan_clk);
    #(entry_ps);
    scan_en = 1'b1;
    repeat (4) @(posedge scan_clk);

    set_scan_mode(1'b0, exit_ps, ring_reset, !enable_leads, FAST, "clk_fast");
    #20000;
    check_mode(1'b0);
    end_scenario();
  endtask

  task automatic run_scenarios();
    run_phase_sweep();
    run_reset_running();
    run_reset_stopped("reset_std_stopped_low", 1'b0);
    run_std_stop_start();
    run_scan("scan_enable_leads", 1300, 7100, 1'b0, 1'b1, 1'b1);
    run_scan("scan_enable_lags", 1300, 7100, 1'b0, 1'b1, 1'b0);
    run_scan("scan_standard_enable_leads", 8700, 7100, 1'b1, 1'b1, 1'b1);
    run_scan("scan_exit_ring_high", 1300, 5100, 1'b0, 1'b1, 1'b0);

    // Outside the specification's conditions: clk_std stopped high, and
    // scan_mode falling with ring_rst_n released
    run_reset_stopped("reset_std_stopped_high", 1'b1);
    run_scan("scan_from_standard", 8700, 2900, 1'b1, 1'b0, 1'b1);
    run_scan("scan_exit_after_edge", 1300, 5100, 1'b0, 1'b0, 1'b1);
  endtask
