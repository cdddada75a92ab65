// ============================================================================
// cdp_switch_tb.sv : clock switch bench of all five greiz_cdp muxes
// ============================================================================

`timescale 1ps/1ps

module cdp_switch_tb;

  localparam int     LEVELS       = 5;
  localparam int     PARTITIONS   = 4;
  localparam int     LANES        = 6;
  localparam int     SLOTS        = (LANES + 1) / 2;
  localparam int     STEPS        = (1024 + LANES - 1) / LANES;
  localparam int     LINES        = 2;
  localparam int     OUTPUT_WIDTH = 20;
  localparam longint WATCHDOG_PS  = 200_000_000;

`include "switch_monitor.svh"
`include "switch_ring.svh"

  // ==========================================================================
  // Ports
  // ==========================================================================

  // The widths follow LANES of the design, which the bench checks at start.
  logic [7:0]                 scan_in         = '0;
  logic [64*LANES-1:0]        col_code        = '0;
  logic [PARTITIONS-1:0]      col_valid       = '0;
  logic [PARTITIONS-1:0]      col_signal      = '0;
  logic [PARTITIONS-1:0]      col_line_start  = '0;
  logic [PARTITIONS-1:0]      col_frame_start = '0;

  logic [7:0]                 scan_out;
  logic [48*SLOTS-1:0]        isp_pixel;
  logic [PARTITIONS*SLOTS-1:0] isp_valid;
  logic [PARTITIONS-1:0]      isp_line_start;
  logic [PARTITIONS-1:0]      isp_line_end;
  logic [PARTITIONS-1:0]      isp_frame_start;
  logic [PARTITIONS-1:0]      isp_frame_end;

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

  // A layout can drive part of a ring tree from a copy of the ring scan mux,
  // which is then watched as a mux output of its own.
`ifdef TOP_RING_COPY_CLK
  clock_monitor #(.LABEL("top ring_core_clk copy")) u_copy_monitor (
    .clock  (`TOP_RING_COPY_CLK),
    .source ({scan_clk, clk_std, clk_fast}),
    .armed  (armed)
  );
`endif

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

  // Generate blocks are indexed by constants only, so the monitors are
  // reached through these tasks.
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
`ifdef TOP_RING_COPY_CLK
    u_copy_monitor.open_window();
`endif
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

  task automatic set_monitor_limits(input longint window_ps, input longint tolerance_ps);
    g_level[0].u_core_monitor.source_window_ps = window_ps;
    g_level[1].u_core_monitor.source_window_ps = window_ps;
    g_level[2].u_core_monitor.source_window_ps = window_ps;
    g_level[3].u_core_monitor.source_window_ps = window_ps;
    g_level[4].u_core_monitor.source_window_ps = window_ps;
    g_level[0].u_core_monitor.tolerance_ps     = tolerance_ps;
    g_level[1].u_core_monitor.tolerance_ps     = tolerance_ps;
    g_level[2].u_core_monitor.tolerance_ps     = tolerance_ps;
    g_level[3].u_core_monitor.tolerance_ps     = tolerance_ps;
    g_level[4].u_core_monitor.tolerance_ps     = tolerance_ps;
  endtask

  // ==========================================================================
  // Scenario table
  // ==========================================================================

  task automatic begin_scenario(input string name);
    scenario = name;
    $display("scenario %0s at %0t ps", name, $time);
    $fflush;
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
`ifdef TOP_RING_COPY_CLK
    rows.push_back(row("top ring_core_clk copy", u_copy_monitor.window_min_high,
                       u_copy_monitor.window_min_low, NONE, 0));
`endif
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
    int failures;
    failures = g_level[0].u_core_monitor.failures + g_level[1].u_core_monitor.failures
             + g_level[2].u_core_monitor.failures + g_level[3].u_core_monitor.failures
             + g_level[4].u_core_monitor.failures + g_level[0].u_ring_monitor.failures
             + g_level[1].u_ring_monitor.failures + g_level[2].u_ring_monitor.failures
             + g_level[3].u_ring_monitor.failures + g_level[4].u_ring_monitor.failures;
`ifdef TOP_RING_COPY_CLK
    failures += u_copy_monitor.failures;
`endif
    return failures;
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
  // Column traffic
  // ==========================================================================

  // Each partition's column words change on the falling edge of its own
  // core clock, and its ISP valids are counted on the rising edge, so the
  // traffic follows the insertion delay of every corner and mode.
  wire [PARTITIONS-1:0] partition_clk = core_clk[LEVELS-1:1];

  int pixels        [0:PARTITIONS-1];
  int unknown_valid [0:PARTITIONS-1];
  bit counting = 1'b0;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    always @(posedge partition_clk[p]) begin
      if (counting) begin
        if ($isunknown(isp_valid[p*SLOTS +: SLOTS]))
          unknown_valid[p]++;
        else
          pixels[p] += $countones(isp_valid[p*SLOTS +: SLOTS]);
      end
    end
  end

  task automatic next_fall(input int p);
    case (p)
      0: @(negedge partition_clk[0]);
      1: @(negedge partition_clk[1]);
      2: @(negedge partition_clk[2]);
      default: @(negedge partition_clk[3]);
    endcase
  endtask

  // Codes fit both formats: coarse below 32 and fine below 64, bits 15:13 zero.
  function automatic logic [15:0] column_code(input int p, input int lane, input int step,
                                              input int signal, input int line);
    logic [5:0] coarse;
    logic [6:0] fine;
    coarse = 6'((step + 3 * lane + 5 * signal + p) % 32);
    fine   = 7'((7 * step + 13 * lane + 29 * signal + 11 * p + line) % 64);
    return {3'b000, coarse, fine};
  endfunction

  task automatic send_frame(input int p);
    for (int line = 0; line < LINES; line++) begin
      for (int step = 0; step < STEPS; step++) begin
        for (int signal = 0; signal < 2; signal++) begin
          next_fall(p);
          col_valid[p]       = 1'b1;
          col_signal[p]      = signal[0];
          col_line_start[p]  = (step == 0 && signal == 0);
          col_frame_start[p] = (step == 0 && signal == 0 && line == 0);
          for (int lane = 0; lane < LANES; lane++)
            col_code[(p * LANES + lane) * 16 +: 16] = column_code(p, lane, step, signal, line);
        end
      end
      next_fall(p);
      col_valid[p]       = 1'b0;
      col_signal[p]      = 1'b0;
      col_line_start[p]  = 1'b0;
      col_frame_start[p] = 1'b0;
      col_code[p * LANES * 16 +: LANES * 16] = '0;
      repeat (8)
        next_fall(p);
    end
  endtask

  // One frame into all partitions, then a blanking long enough for the
  // pipeline to drain and for the switch rule's 10 idle cycles.
  task automatic stream_frame(input string mode_name);
    for (int p = 0; p < PARTITIONS; p++) begin
      pixels[p]        = 0;
      unknown_valid[p] = 0;
    end
    counting = 1'b1;
    fork
      send_frame(0);
      send_frame(1);
      send_frame(2);
      send_frame(3);
    join
    #30000;
    counting = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (pixels[p] != LINES * 1024 || unknown_valid[p] != 0)
        bench_failure($sformatf("p%0d gave %0d pixels in %0s mode, expected %0d (%0d cycles with unknown valids)",
                                p, pixels[p], mode_name, LINES * 1024, unknown_valid[p]));
    end
    $display("traffic %0s mode: %0d %0d %0d %0d pixels", mode_name, pixels[0], pixels[1], pixels[2],
             pixels[3]);
  endtask

  // ==========================================================================
  // SRAM contents
  // ==========================================================================

  function automatic logic [31:0] correction_word(input int bank, input int address);
    return 32'((bank * 256 + address + 1) * 32'h9e37_79b9);
  endfunction

  function automatic logic [127:0] histogram_word(input int bank, input int address);
    logic [31:0] seed;
    seed = 32'((bank * 256 + address + 7) * 32'h85eb_ca6b);
    return {seed, ~seed, {seed[15:0], seed[31:16]}, seed ^ 32'h5a5a_a5a5};
  endfunction

  // Each bank is written or compared word by word through the model's array.
  // The paths come from the probe file, since the netlists flatten the
  // wrappers.
`define CORRECTION_IMAGE(p, b) \
    for (int a = 0; a < 256; a++) begin \
      if (load) \
        `CORRECTION_MEM(p, b)[a] = correction_word(4 * p + b, a); \
      else if (`CORRECTION_MEM(p, b)[a] !== correction_word(4 * p + b, a)) \
        correction_changed++; \
    end

`define HISTOGRAM_IMAGE(b) \
    for (int a = 0; a < 256; a++) begin \
      if (load) \
        `HISTOGRAM_MEM(b)[a] = histogram_word(b, a); \
      else if (`HISTOGRAM_MEM(b)[a] !== histogram_word(b, a)) \
        histogram_changed++; \
    end

  task automatic memory_image(input bit load);
    int correction_changed;
    int histogram_changed;
    correction_changed = 0;
    histogram_changed  = 0;
    `CORRECTION_IMAGE(0, 0)
    `CORRECTION_IMAGE(0, 1)
    `CORRECTION_IMAGE(0, 2)
    `CORRECTION_IMAGE(0, 3)
    `CORRECTION_IMAGE(1, 0)
    `CORRECTION_IMAGE(1, 1)
    `CORRECTION_IMAGE(1, 2)
    `CORRECTION_IMAGE(1, 3)
    `CORRECTION_IMAGE(2, 0)
    `CORRECTION_IMAGE(2, 1)
    `CORRECTION_IMAGE(2, 2)
    `CORRECTION_IMAGE(2, 3)
    `CORRECTION_IMAGE(3, 0)
    `CORRECTION_IMAGE(3, 1)
    `CORRECTION_IMAGE(3, 2)
    `CORRECTION_IMAGE(3, 3)
    `HISTOGRAM_IMAGE(0)
    `HISTOGRAM_IMAGE(1)
    `HISTOGRAM_IMAGE(2)
    `HISTOGRAM_IMAGE(3)
    if (!load) begin
      if (correction_changed != 0 || histogram_changed != 0)
        bench_failure($sformatf("%0d of 4096 coefficient words and %0d of 1024 histogram words changed",
                                correction_changed, histogram_changed));
      else
        $display("memories: 4096 coefficient words and 1024 histogram words unchanged");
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

  // Traffic in fast mode, a switch to standard in vertical blanking, traffic
  // in standard mode, the switch back and traffic again. The SRAMs are loaded
  // with a known image first and compared at the end.
  task automatic run_traffic_switch();
    begin_scenario("traffic_switch");
    memory_image(1'b1);
    stream_frame("fast");
    watch_select = 1'b1;
    all_levels(1'b1);
    watch_select = 1'b0;
    check_mode(1'b1);
    stream_frame("standard");
    watch_select = 1'b1;
    all_levels(1'b0);
    watch_select = 1'b0;
    check_mode(1'b0);
    stream_frame("fast");
    memory_image(1'b0);
    end_scenario();
  endtask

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

  // scan_mode changes offset_ps after a scan_clk rising edge, with rst_n
  // asserted and, where the sequence follows the specification, ring_rst_n
  // too. scan_en changes one scan_clk cycle earlier or later at the same
  // offset. The switch is timed from the scan_mode change.
  task automatic set_scan(input logic value, input longint offset_ps, input bit ring_reset,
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

  // Entry, shift, capture, shift and exit. ring_clk rises 1.6 ns after
  // scan_clk, so a change 7.1 ns after a scan_clk rising edge meets both
  // clocks low, one at 5.1 ns meets ring_clk high just after scan_clk has
  // fallen, and one at 2.9 ns meets both high. scan_en leads scan_mode on
  // entry and lags it on exit, or the other way round.
  task automatic scan_cycle(input longint entry_ps, input longint exit_ps, input bit ring_reset,
                            input bit enable_leads);
    set_scan(1'b1, entry_ps, ring_reset, enable_leads, SCAN, "scan_clk");

    // shift, capture, shift
    repeat (8) @(posedge scan_clk);
    #(entry_ps);
    scan_en = 1'b0;
    @(posedge scan_clk);
    #(entry_ps);
    scan_en = 1'b1;
    repeat (4) @(posedge scan_clk);

    set_scan(1'b0, exit_ps, ring_reset, !enable_leads, FAST, "clk_fast");
    #20000;
  endtask

  // Without ring_rst_n the ring nodes keep what the chains shifted into
  // them, so the ring is reset after such a scenario to start the next one
  // clean.
  task automatic close_scan(input bit ring_reset);
    check_mode(1'b0);
    if (!ring_reset) begin
      ring_rst_n = 1'b0;
      #(RESET_PS);
      ring_rst_n = 1'b1;
      #20000;
    end
    end_scenario();
  endtask

  // With switch_after set, every level is switched to standard and back
  // after test.
  task automatic run_scan(input string name, input longint entry_ps, input longint exit_ps,
                          input bit from_std, input bit ring_reset, input bit enable_leads,
                          input bit switch_after);
    begin_scenario(name);
    if (from_std)
      enter_standard();
    scan_cycle(entry_ps, exit_ps, ring_reset, enable_leads);
    if (switch_after) begin
      watch_select = 1'b1;
      all_levels(1'b1);
      all_levels(1'b0);
      watch_select = 1'b0;
    end
    close_scan(ring_reset);
  endtask

  // Exits with ring_clk high. The scan_mode net reaches the ring scan muxes
  // of the five levels up to 1 ns apart on the layout, so the exit is swept
  // over 1 ns of the scan_clk cycle to meet each level's mux just after its
  // scan_clk has fallen.
  task automatic run_scan_exit_sweep(input string name, input bit ring_reset);
    longint offsets [0:3];
    offsets = '{5100, 4800, 4500, 4200};
    begin_scenario(name);
    for (int i = 0; i < 4; i++)
      scan_cycle(7100, offsets[i], ring_reset, i % 2 == 0);
    close_scan(ring_reset);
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
    window_ps    = 0;
    tolerance_ps = 2;
    void'($value$plusargs("source_window_ps=%d", window_ps));
    void'($value$plusargs("tolerance_ps=%d", tolerance_ps));
    set_monitor_limits(window_ps, tolerance_ps);
    if ($bits(dut.col_code) != $bits(col_code) || $bits(dut.isp_valid) != $bits(isp_valid))
      bench_failure($sformatf("the design's ports do not match LANES = %0d", LANES));

    // power-up reset
    #(RESET_PS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #100000;
    armed = 1'b1;
    check_mode(1'b0);

    run_traffic_switch();
    run_pll_switch(0);
    run_pll_switch(83);
    run_pll_switch(191);
    run_std_stop_start();
    run_reset_stopped("reset_std_stopped_low", 1'b0);
    run_scan("scan_enable_leads", 7100, 7100, 1'b0, 1'b1, 1'b1, 1'b1);
    run_scan("scan_enable_lags", 7100, 7100, 1'b0, 1'b1, 1'b0, 1'b1);
    run_scan("scan_standard_enable_leads", 8700, 7100, 1'b1, 1'b1, 1'b1, 1'b0);
    run_scan_exit_sweep("scan_exit_ring_high", 1'b1);

    // Outside the specification's conditions: clk_std stopped high, and
    // scan_mode falling with ring_rst_n released
    run_reset_stopped("reset_std_stopped_high", 1'b1);
    run_scan("scan_from_standard", 8700, 2900, 1'b1, 1'b0, 1'b1, 1'b0);
    run_scan_exit_sweep("scan_exit_after_edge", 1'b0);

    report("cdp", monitor_failures() + bench_failures);
  end

endmodule
