// ============================================================================
// mux_switch_tb.sv : clock switch bench of one cdp_clock_mux
// ============================================================================

`timescale 1ps/1ps

module mux_switch_tb;

  localparam int     FAST = 0;
  localparam int     STD  = 1;
  localparam int     SCAN = 2;
  localparam longint NONE = -1;
  localparam longint LONGEST_PS = 64'h7fff_ffff_ffff_ffff;

  // Twelve cycles of the slower clock of each switch
  localparam longint PLL_LIMIT_PS  = 15000;
  localparam longint SCAN_LIMIT_PS = 120000;

  localparam longint RESET_PS = 40000;

  // ==========================================================================
  // Clocks and controls
  // ==========================================================================

  logic clk_fast;
  logic clk_std;
  logic scan_clk;
  logic ring_clk;
  logic core_clk;
  logic ring_core_clk;
  logic rst_n     = 1'b0;
  logic scan_mode = 1'b0;
  logic armed     = 1'b0;

  clock_source #(.HIGH_PS(500),  .LOW_PS(500),  .START_PS(0))    u_fast (.clock(clk_fast));
  clock_source #(.HIGH_PS(625),  .LOW_PS(625),  .START_PS(333))  u_std  (.clock(clk_std));
  clock_source #(.HIGH_PS(5000), .LOW_PS(5000), .START_PS(2100)) u_scan (.clock(scan_clk));
  clock_source #(.HIGH_PS(5000), .LOW_PS(5000), .START_PS(3700)) u_ring (.clock(ring_clk));

  // ==========================================================================
  // Clock select register
  // ==========================================================================

  // Stands for the MODE bit of the level's register file, so the select
  // changes on an edge of the clock being left, as it does in the design.
  logic select_std;
  logic mode_value = 1'b0;
  logic mode_write = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n)
      select_std <= 1'b0;
    else if (mode_write)
      select_std <= mode_value;
  end

  // ==========================================================================
  // Device and monitors
  // ==========================================================================

  cdp_clock_mux dut (
    .clk_fast      (clk_fast),
    .clk_std       (clk_std),
    .scan_clk      (scan_clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .select_std    (select_std),
    .core_clk      (core_clk),
    .ring_core_clk (ring_core_clk)
  );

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

  // ==========================================================================
  // Scenario table
  // ==========================================================================

  string  scenario = "";
  string  rows [$];
  longint switch_ps;

  function automatic string show(input longint value);
    if (value == NONE)
      return "-";
    if (value == LONGEST_PS)
      return "none";
    return $sformatf("%0d", value);
  endfunction

  task automatic begin_scenario(input string name);
    scenario = name;
    u_core_monitor.open_window();
    u_ring_monitor.open_window();
  endtask

  function automatic string row(input string output_name, input longint high, input longint low,
                                input longint worst, input int switches);
    return $sformatf("%-24s %-16s %12s %12s %16s %9d", scenario, output_name,
                     show(high == LONGEST_PS ? NONE : high),
                     show(low == LONGEST_PS ? NONE : low),
                     show(worst), switches);
  endfunction

  task automatic end_scenario();
    rows.push_back(row("core_clk", u_core_monitor.window_min_high, u_core_monitor.window_min_low,
                       u_core_monitor.window_worst_switch, u_core_monitor.window_switches));
    rows.push_back(row("ring_core_clk", u_ring_monitor.window_min_high, u_ring_monitor.window_min_low,
                       u_ring_monitor.window_worst_switch, u_ring_monitor.window_switches));
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================

  longint select_time;

  task automatic write_mode(input logic value);
    mode_value = value;
    mode_write = 1'b1;
    @(posedge core_clk);
    select_time = $time;
    mode_write <= 1'b0;
  endtask

  task automatic switch_to(input int index);
    write_mode(index == STD);
    u_core_monitor.measure_switch(index, select_time, PLL_LIMIT_PS, index == STD ? "clk_std" : "clk_fast",
                                  switch_ps);
  endtask

  // The next clk_std rising edge comes exactly offset_ps after a clk_fast
  // rising edge. clk_std is parked low while clk_fast is selected.
  task automatic align_std(input longint offset_ps);
    u_std.hold_low = 1'b1;
    #3000;
    @(posedge clk_fast);
    #(offset_ps);
    u_std.hold_low = 1'b0;
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  // Phase offsets below 250 ps cover every alignment of the two PLL clocks,
  // since their periods differ by 250 ps. The write lands on each of the
  // five clk_fast cycles of the common 5 ns period.
  task automatic run_phase_sweep();
    longint offsets [0:5];
    offsets = '{0, 1, 37, 125, 199, 249};
    for (int i = 0; i < 6; i++) begin
      begin_scenario($sformatf("pll_switch_offset_%0d", offsets[i]));
      for (int cycle = 0; cycle < 5; cycle++) begin
        align_std(offsets[i]);
        repeat (cycle + 1) @(posedge clk_fast);
        switch_to(STD);
        #(20000 + 250 * cycle);
        switch_to(FAST);
        #20000;
      end
      end_scenario();
    end
  endtask

  // scan_mode changes only under rst_n. The change is placed at several
  // points of the ring_clk and scan_clk cycles, since the ring scan mux is
  // a plain mux. ring_clk rises 1.6 ns after scan_clk, so an exit 5.1 ns
  // after a scan_clk rising edge meets ring_clk high just after scan_clk
  // has fallen.
  task automatic run_scan(input string name, input longint entry_ps, input longint exit_ps,
                          input bit from_std);
    longint start;
    begin_scenario(name);
    if (from_std) begin
      switch_to(STD);
      #20000;
    end

    // entry
    @(posedge scan_clk);
    rst_n = 1'b0;
    #(entry_ps);
    scan_mode = 1'b1;
    start = $time;
    fork
      u_core_monitor.measure_switch(SCAN, start, SCAN_LIMIT_PS, "scan_clk", switch_ps);
      begin
        #(RESET_PS);
        rst_n = 1'b1;
      end
    join

    // shift and capture
    #100000;

    // exit
    @(posedge scan_clk);
    rst_n = 1'b0;
    #(exit_ps);
    scan_mode = 1'b0;
    start = $time;
    fork
      u_core_monitor.measure_switch(FAST, start, SCAN_LIMIT_PS, "clk_fast", switch_ps);
      begin
        #(RESET_PS);
        rst_n = 1'b1;
      end
    join
    #20000;
    end_scenario();
  endtask

  // rst_n in standard mode with clk_std stopped at either level. The level
  // must get clk_fast from the reset alone.
  task automatic run_reset_stopped(input string name, input bit stop_high);
    longint start;
    begin_scenario(name);
    switch_to(STD);
    #20000;
    if (stop_high)
      u_std.hold_high = 1'b1;
    else
      u_std.hold_low = 1'b1;
    #5000;
    rst_n = 1'b0;
    start = $time;
    fork
      u_core_monitor.measure_switch(FAST, start, PLL_LIMIT_PS, "clk_fast", switch_ps);
      #(RESET_PS);
    join
    rst_n = 1'b1;
    #20000;
    u_std.hold_high = 1'b0;
    u_std.hold_low  = 1'b0;
    #20000;
    end_scenario();
  endtask

  // rst_n in standard mode with both PLL clocks running
  task automatic run_reset_running();
    longint start;
    begin_scenario("reset_in_standard");
    for (int i = 0; i < 4; i++) begin
      switch_to(STD);
      #(20000 + 313 * i);
      rst_n = 1'b0;
      start = $time;
      fork
        u_core_monitor.measure_switch(FAST, start, PLL_LIMIT_PS, "clk_fast", switch_ps);
        #(RESET_PS);
      join
      rst_n = 1'b1;
      #20000;
    end
    end_scenario();
  endtask

  // clk_std stops and starts while selected, and while requested but not
  // yet running. The second switch is timed from the restart.
  task automatic run_std_stop_start();
    longint start;
    begin_scenario("std_stop_start");
    switch_to(STD);
    #20000;
    u_std.hold_low = 1'b1;
    #30000;
    u_std.hold_low = 1'b0;
    #20000;
    u_std.hold_high = 1'b1;
    #30000;
    u_std.hold_high = 1'b0;
    #20000;
    switch_to(FAST);
    #20000;

    u_std.hold_low = 1'b1;
    #5000;
    write_mode(1'b1);
    #30000;
    u_std.hold_low = 1'b0;
    start = $time;
    u_core_monitor.measure_switch(STD, start, PLL_LIMIT_PS, "clk_std", switch_ps);
    #20000;
    switch_to(FAST);
    #20000;
    end_scenario();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string sdf_file;
  longint window_ps;
  longint tolerance_ps;

  initial begin
`ifdef SDF
    if ($value$plusargs("sdf=%s", sdf_file))
      $sdf_annotate(sdf_file, dut);
`endif
    if ($value$plusargs("source_window_ps=%d", window_ps)) begin
      u_core_monitor.source_window_ps = window_ps;
      u_ring_monitor.source_window_ps = window_ps;
    end
    if ($value$plusargs("tolerance_ps=%d", tolerance_ps)) begin
      u_core_monitor.tolerance_ps = tolerance_ps;
      u_ring_monitor.tolerance_ps = tolerance_ps;
    end

    // power-up reset
    #(RESET_PS);
    rst_n = 1'b1;
    #20000;
    armed = 1'b1;

    run_phase_sweep();
    run_reset_running();
    run_reset_stopped("reset_std_stopped_low", 1'b0);
    run_reset_stopped("reset_std_stopped_high", 1'b1);
    run_std_stop_start();
    run_scan("scan_from_fast", 1300, 7100, 1'b0);
    run_scan("scan_from_standard", 8700, 2900, 1'b1);
    run_scan("scan_exit_after_edge", 1300, 5100, 1'b0);

    $display("");
    $display("%-24s %-16s %12s %12s %16s %9s", "scenario", "output", "min_high_ps", "min_low_ps",
             "worst_switch_ps", "switches");
    for (int i = 0; i < rows.size(); i++)
      $display("%0s", rows[i]);
    $display("");
    if (u_core_monitor.failures + u_ring_monitor.failures == 0) begin
      $display("SWITCH PASS mux");
      $finish;
    end
    $display("SWITCH FAIL mux: %0d failures", u_core_monitor.failures + u_ring_monitor.failures);
    $fatal(1, "switch simulation failed");
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #50_000_000;
    $display("FAIL bench watchdog at %0t ps", $time);
    $fatal(1, "switch simulation hung");
  end

endmodule
