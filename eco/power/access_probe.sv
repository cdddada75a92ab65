// ============================================================================
// access_probe.sv : pixel beats and SRAM accesses of a bench run
// ============================================================================

`timescale 1ns/1ps

// Bound into the bench, it prints one line for each pixel beat (a
// rising clk_fast edge with any col_valid bit high) and one for each SRAM
// clock edge with ce_in high, naming the macro. measure_window.py takes the
// frame's window and each macro's accesses from these lines. The SRAM
// clock is read at the macro's own pin, so a gated clock counts only the
// edges that reach the macro.

`define POWER_PROBE(path) \
  always @(posedge greiz_cdp_tb.dut.path.u_macro.clk) begin \
    if (greiz_cdp_tb.dut.path.u_macro.ce_in === 1'b1) $display("PROBE access %s %0t", `"path`", $realtime); \
    else if (greiz_cdp_tb.dut.path.u_macro.ce_in !== 1'b0) $display("PROBE unknown %s %0t", `"path`", $realtime); \
    else $display("PROBE idle %s %0t", `"path`", $realtime); \
  end

module power_probe;
  always @(posedge greiz_cdp_tb.clk_fast) begin
    if (|greiz_cdp_tb.col_valid) $display("PROBE beat %0t", $realtime);
  end

  `POWER_PROBE(u_cal_histogram.u_bank0)
  `POWER_PROBE(u_cal_histogram.u_bank1)
  `POWER_PROBE(u_cal_histogram.u_bank2)
  `POWER_PROBE(u_cal_histogram.u_bank3)
  `POWER_PROBE(u_channel0.u_correct.u_bank0)
  `POWER_PROBE(u_channel0.u_correct.u_bank1)
  `POWER_PROBE(u_channel0.u_correct.u_bank2)
  `POWER_PROBE(u_channel0.u_correct.u_bank3)
  `POWER_PROBE(u_channel1.u_correct.u_bank0)
  `POWER_PROBE(u_channel1.u_correct.u_bank1)
  `POWER_PROBE(u_channel1.u_correct.u_bank2)
  `POWER_PROBE(u_channel1.u_correct.u_bank3)
  `POWER_PROBE(u_channel2.u_correct.u_bank0)
  `POWER_PROBE(u_channel2.u_correct.u_bank1)
  `POWER_PROBE(u_channel2.u_correct.u_bank2)
  `POWER_PROBE(u_channel2.u_correct.u_bank3)
  `POWER_PROBE(u_channel3.u_correct.u_bank0)
  `POWER_PROBE(u_channel3.u_correct.u_bank1)
  `POWER_PROBE(u_channel3.u_correct.u_bank2)
  `POWER_PROBE(u_channel3.u_correct.u_bank3)
endmodule

bind greiz_cdp_tb power_probe u_power_probe ();
