// ============================================================================
// switch_monitor.svh : clocks, common steps and results of the switch benches
// ============================================================================

// Included inside a bench module, which first sets OUTPUT_WIDTH (the column
// of the output names) and WATCHDOG_PS, and gives begin_scenario,
// end_scenario, enter_standard, measure_all and check_mode.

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
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_mode  = 1'b0;
  logic scan_en    = 1'b0;
  logic armed      = 1'b0;

  clock_source #(.HIGH_PS(500),  .LOW_PS(500),  .START_PS(0))    u_fast (.clock(clk_fast));
  clock_source #(.HIGH_PS(625),  .LOW_PS(625),  .START_PS(333))  u_std  (.clock(clk_std));
  clock_source #(.HIGH_PS(5000), .LOW_PS(5000), .START_PS(2100)) u_scan (.clock(scan_clk));
  clock_source #(.HIGH_PS(5000), .LOW_PS(5000), .START_PS(3700)) u_ring (.clock(ring_clk));

  // The next clk_std rising edge comes exactly offset_ps after a clk_fast
  // rising edge. Only called while clk_fast is selected everywhere, since
  // clk_std is parked low meanwhile.
  task automatic align_std(input longint offset_ps);
    u_std.hold_low = 1'b1;
    #3000;
    @(posedge clk_fast);
    #(offset_ps);
    u_std.hold_low = 1'b0;
  endtask

  // ==========================================================================
  // Common scenarios
  // ==========================================================================

  // clk_std stops low and then high while it is selected
  task automatic pause_std();
    u_std.hold_low = 1'b1;
    #30000;
    u_std.hold_low = 1'b0;
    #20000;
    u_std.hold_high = 1'b1;
    #30000;
    u_std.hold_high = 1'b0;
    #20000;
  endtask

  // rst_n alone, timing the switch to clk_fast that it forces
  task automatic pulse_reset();
    rst_n = 1'b0;
    fork
      measure_all(FAST, PLL_LIMIT_PS, "clk_fast");
      #(RESET_PS);
    join
    rst_n = 1'b1;
    #20000;
  endtask

  // rst_n alone in standard mode with clk_std stopped at either level. Every
  // level must get clk_fast from the reset.
  task automatic run_reset_stopped(input string name, input bit stop_high);
    begin_scenario(name);
    enter_standard();
    if (stop_high)
      u_std.hold_high = 1'b1;
    else
      u_std.hold_low = 1'b1;
    #5000;
    pulse_reset();
    u_std.hold_high = 1'b0;
    u_std.hold_low  = 1'b0;
    #20000;
    check_mode(1'b0);
    end_scenario();
  endtask

  // ==========================================================================
  // Scenario table
  // ==========================================================================

  string scenario = "";
  string rows [$];

  function automatic string show(input longint value);
    if (value == NONE)
      return "-";
    if (value == LONGEST_PS)
      return "none";
    return $sformatf("%0d", value);
  endfunction

  function automatic string padded(input string text);
    string result;
    result = text;
    while (result.len() < OUTPUT_WIDTH)
      result = {result, " "};
    return result;
  endfunction

  function automatic string row(input string output_name, input longint high, input longint low,
                                input longint worst, input int switches);
    return $sformatf("%-28s %0s %12s %12s %16s %9d", scenario, padded(output_name),
                     show(high == LONGEST_PS ? NONE : high),
                     show(low == LONGEST_PS ? NONE : low),
                     show(worst), switches);
  endfunction

  task automatic report(input string bench, input int failures);
    $display("");
    $display("%-28s %0s %12s %12s %16s %9s", "scenario", padded("output"), "min_high_ps",
             "min_low_ps", "worst_switch_ps", "switches");
    for (int i = 0; i < rows.size(); i++)
      $display("%0s", rows[i]);
    $display("");
    if (failures == 0) begin
      $display("SWITCH PASS %0s", bench);
      $finish;
    end
    $display("SWITCH FAIL %0s: %0d failures", bench, failures);
    $fatal(1, "switch simulation failed");
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #(WATCHDOG_PS);
    $display("FAIL bench watchdog at %0t ps", $time);
    $fatal(1, "switch simulation hung");
  end
