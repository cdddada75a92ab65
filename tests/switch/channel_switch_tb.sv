// ============================================================================
// channel_switch_tb.sv : clock switch bench of one cdp_channel
// ============================================================================

`timescale 1ps/1ps

module channel_switch_tb;

  localparam int     OUTPUT_WIDTH = 16;
  localparam longint WATCHDOG_PS  = 100_000_000;

`include "switch_monitor.svh"
`include "switch_ring.svh"

  // ==========================================================================
  // Device
  // ==========================================================================

  // The column bus, the load and tap chains and scan_in stay idle, so their
  // widths follow the partition's LANES.
  cdp_channel dut (
    .clk_fast        (clk_fast),
    .clk_std         (clk_std),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (),
    .col_code        ('0),
    .col_valid       (1'b0),
    .col_signal      (1'b0),
    .col_line_start  (1'b0),
    .col_frame_start (1'b0),
    .isp_pixel       (),
    .isp_valid       (),
    .isp_line_start  (),
    .isp_line_end    (),
    .isp_frame_start (),
    .isp_frame_end   (),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .load_in_valid   (1'b0),
    .load_in_data    ('0),
    .load_out_valid  (),
    .load_out_data   (),
    .tap_in_valid    (1'b0),
    .tap_in_data     ('0),
    .tap_out_valid   (),
    .tap_out_data    ()
  );

  // The RTL and the routed netlist both keep these names.
  wire core_clk      = dut.core_clk;
  wire ring_core_clk = dut.ring_core_clk;
  wire select_std    = dut.mode_std;

`include "switch_scenarios.svh"

  // ==========================================================================
  // Select watch
  // ==========================================================================

  // Each select change starts a switch measurement, timed from the change.
  logic watch_select = 1'b0;

  always @(select_std) begin
    if (watch_select) begin
      case (select_std)
        1'b1:    u_core_monitor.measure_switch(STD, $time, PLL_LIMIT_PS, "clk_std", switch_ps);
        1'b0:    u_core_monitor.measure_switch(FAST, $time, PLL_LIMIT_PS, "clk_fast", switch_ps);
        default: u_core_monitor.report_failure("unknown clock select");
      endcase
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  // A frame with hop count 0 is for the partition itself.
  task automatic write_mode(input logic value);
    logic [15:0] reply;
    ring_access(1'b1, 0, "", MODE, {15'b0, value}, reply);
  endtask

  task automatic check_mode(input logic value);
    logic [15:0] reply;
    ring_access(1'b0, 0, "", MODE, 16'h0000, reply);
    if (reply !== {15'b0, value})
      bench_failure($sformatf("MODE reads %h, expected %0d", reply, value));
  endtask

  // The switch is measured from the select change by the watch above. The
  // ring clock is stretched before the write, so that writes land on each
  // of the five clk_fast cycles of the common 5 ns period.
  task automatic switch_to(input int index, input int cycle);
    u_ring.stretch_ps = 1000 * cycle + 1;
    #10000;
    watch_select = 1'b1;
    write_mode(index == STD);
    #20000;
    watch_select = 1'b0;
  endtask

  task automatic enter_standard();
    switch_to(STD, 0);
  endtask

  task automatic enter_fast(input int cycle);
    switch_to(FAST, cycle);
  endtask

  task automatic enter_standard_on(input int cycle);
    switch_to(STD, cycle);
  endtask

  task automatic enter_standard_before_reset(input int step);
    switch_to(STD, step);
    #(313 * step);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string sdf_file;

  initial begin
`ifdef SDF
    if ($value$plusargs("channel_sdf=%s", sdf_file))
      $sdf_annotate(sdf_file, dut);
`endif
    set_monitor_limits();

    // power-up reset
    #(RESET_PS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #100000;
    armed = 1'b1;
    check_mode(1'b0);

    run_scenarios();
    report("channel", u_core_monitor.failures + u_ring_monitor.failures + bench_failures);
  end

endmodule
