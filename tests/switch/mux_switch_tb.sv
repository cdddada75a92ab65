// ============================================================================
// mux_switch_tb.sv : clock switch bench of one cdp_clock_mux
// ============================================================================

`timescale 1ps/1ps

module mux_switch_tb;

  localparam int     OUTPUT_WIDTH = 16;
  localparam longint WATCHDOG_PS  = 50_000_000;

`include "switch_monitor.svh"

  // ==========================================================================
  // Clock select register
  // ==========================================================================

  logic core_clk;
  logic ring_core_clk;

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
  // Device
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

`include "switch_scenarios.svh"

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

  // The select register has no read-back
  task automatic check_mode(input logic value);
  endtask

  task automatic switch_to(input int index);
    write_mode(index == STD);
    u_core_monitor.measure_switch(index, select_time, PLL_LIMIT_PS, index == STD ? "clk_std" : "clk_fast",
                                  switch_ps);
  endtask

  task automatic enter_standard();
    switch_to(STD);
    #20000;
  endtask

  task automatic enter_fast(input int cycle);
    switch_to(FAST);
    #20000;
  endtask

  // The write lands on the clk_fast cycle numbered cycle of the common
  // 5 ns period, and the switch back 250 ps later per cycle.
  task automatic enter_standard_on(input int cycle);
    repeat (cycle + 1) @(posedge clk_fast);
    switch_to(STD);
    #(20000 + 250 * cycle);
  endtask

  task automatic enter_standard_before_reset(input int step);
    switch_to(STD);
    #(20000 + 313 * step);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string sdf_file;

  initial begin
`ifdef SDF
    if ($value$plusargs("sdf=%s", sdf_file))
      $sdf_annotate(sdf_file, dut);
`endif
    set_monitor_limits();

    // power-up reset
    #(RESET_PS);
    rst_n = 1'b1;
    #20000;
    armed = 1'b1;

    run_scenarios();
    report("mux", u_core_monitor.failures + u_ring_monitor.failures);
  end

endmodule
