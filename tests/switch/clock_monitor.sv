// ============================================================================
// clock_monitor.sv : phase, period and switch-time monitor for one clock
// ============================================================================

`timescale 1ps/1ps

module clock_monitor #(
  parameter LABEL = "clock"
) (
  input logic       clock,
  input logic [2:0] source,
  input logic       armed
);

  localparam int     EDGES      = 512;
  localparam int     REPORTS    = 20;
  localparam longint NONE       = -1;
  localparam longint LONGEST_PS = 64'h7fff_ffff_ffff_ffff;

  // --------------------------------------------------------------------------
  // Name and limits, set by the bench before arming
  // --------------------------------------------------------------------------
  string  label            = LABEL;
  longint min_phase_ps     = 450;
  longint source_window_ps = 0;
  longint tolerance_ps     = 2;

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  longint last_rise           = NONE;
  longint last_fall           = NONE;
  longint last_period         = NONE;
  longint window_min_high     = LONGEST_PS;
  longint window_min_low      = LONGEST_PS;
  longint window_worst_switch = NONE;
  int     window_rises        = 0;
  int     window_switches     = 0;
  int     failures            = 0;

  // --------------------------------------------------------------------------
  // Source clocks (0 clk_fast, 1 clk_std, 2 scan_clk)
  // --------------------------------------------------------------------------
  localparam int HISTORY = 64;

  longint source_rise    [0:2];
  longint source_period  [0:2];
  longint source_history [0:3*HISTORY-1];
  int     source_head    [0:2];

  initial begin
    for (int i = 0; i < 3; i++) begin
      source_rise[i]   = NONE;
      source_period[i] = NONE;
      source_head[i]   = 0;
    end
    for (int i = 0; i < 3 * HISTORY; i++)
      source_history[i] = NONE;
  end

  for (genvar i = 0; i < 3; i++) begin : g_source
    always @(posedge source[i]) begin
      if (source_rise[i] != NONE)
        source_period[i] = $time - source_rise[i];
      source_rise[i] = $time;
      source_history[i * HISTORY + source_head[i]] = $time;
      source_head[i] = (source_head[i] + 1) % HISTORY;
    end
  end

  // Asked only after the time step of the output edge has passed, so the
  // order of events inside that step does not matter.
  function automatic bit source_edge_near(input int index, input longint edge_ps);
    longint rise;
    for (int j = 0; j < HISTORY; j++) begin
      rise = source_history[index * HISTORY + j];
      if (rise != NONE && rise <= edge_ps && edge_ps - rise <= source_window_ps)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Failure report
  // --------------------------------------------------------------------------
  task automatic report_failure(input string text);
    failures++;
    if (failures <= REPORTS)
      $display("FAIL %0s %0s at %0t ps", label, text, $time);
    if (failures == REPORTS + 1)
      $display("FAIL %0s further failures counted but not printed", label);
  endtask

  // --------------------------------------------------------------------------
  // Phase measurement
  // --------------------------------------------------------------------------
  bit     recording  = 1'b0;
  int     edge_count = 0;
  longint edge_time  [0:EDGES-1];

  always @(posedge armed) begin
    last_rise = NONE;
    last_fall = NONE;
  end

  task automatic record_rise();
    longint low;
    if (last_fall != NONE) begin
      low = $time - last_fall;
      if (low < window_min_low)
        window_min_low = low;
      if (low < min_phase_ps)
        report_failure($sformatf("low phase of %0d ps", low));
    end
    if (last_rise != NONE)
      last_period = $time - last_rise;
    last_rise = $time;
    window_rises++;

    if (recording && edge_count < EDGES) begin
      edge_time[edge_count] = $time;
      edge_count++;
    end
  endtask

  task automatic record_fall();
    longint high;
    if (last_rise != NONE) begin
      high = $time - last_rise;
      if (high < window_min_high)
        window_min_high = high;
      if (high < min_phase_ps)
        report_failure($sformatf("high phase of %0d ps", high));
    end
    last_fall = $time;
  endtask

  always @(clock) begin
    if (armed) begin
      case (clock)
        1'b1:    record_rise();
        1'b0:    record_fall();
        default: begin
          report_failure($sformatf("unknown level %b", clock));
          last_rise = NONE;
          last_fall = NONE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Scenario window
  // --------------------------------------------------------------------------
  task automatic open_window();
    window_min_high     = LONGEST_PS;
    window_min_low      = LONGEST_PS;
    window_worst_switch = NONE;
    window_rises        = 0;
    window_switches     = 0;
  endtask

  // --------------------------------------------------------------------------
  // Switch measurement
  // --------------------------------------------------------------------------
  // The switch ends at the first output edge that lines up with an edge of
  // the new source and is followed by two more such edges one source period
  // apart, so a pulse that the old clock still lets through cannot end it.
  function automatic bit period_match(input longint interval, input int index);
    return source_period[index] != NONE
        && interval >= source_period[index] - tolerance_ps
        && interval <= source_period[index] + tolerance_ps;
  endfunction

  task automatic measure_switch(
    input  int     index,
    input  longint start_ps,
    input  longint limit_ps,
    input  string  name,
    output longint switch_ps
  );
    longint deadline;
    int     k;
    bit     found;

    edge_count = 0;
    recording  = 1'b1;
    found      = 1'b0;
    switch_ps  = NONE;
    k          = 0;
    deadline   = start_ps + 4 * limit_ps;

    while (!found && $time <= deadline) begin
      #100;
      while (!found && k + 2 < edge_count) begin
        if (source_edge_near(index, edge_time[k])
            && source_edge_near(index, edge_time[k + 1])
            && source_edge_near(index, edge_time[k + 2])
            && period_match(edge_time[k + 1] - edge_time[k], index)
            && period_match(edge_time[k + 2] - edge_time[k + 1], index)) begin
          found     = 1'b1;
          switch_ps = edge_time[k] - start_ps;
        end
        else begin
          k++;
        end
      end
      if (edge_count == EDGES)
        break;
    end
    recording = 1'b0;

    window_switches++;
    $display("switch %0s to %0s %0d ps limit %0d ps", label, name, found ? switch_ps : NONE, limit_ps);
    if (!found) begin
      switch_ps = NONE;
      window_worst_switch = LONGEST_PS;
      report_failure($sformatf("no settled edge of %0s within %0d ps of the switch", name, $time - start_ps));
    end
    else begin
      if (switch_ps > window_worst_switch)
        window_worst_switch = switch_ps;
      if (switch_ps > limit_ps)
        report_failure($sformatf("switch to %0s took %0d ps, limit %0d ps", name, switch_ps, limit_ps));
    end
  endtask

endmodule
