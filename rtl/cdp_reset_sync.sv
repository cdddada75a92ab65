// ============================================================================
// cdp_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module cdp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1_n;
  logic released;
  logic scan_mode_n;

  // ==========================================================================
  // Release chain
  // ==========================================================================

  // The first stage holds the complement of the release, so reset drives its
  // RESETN and the SETN of the second stage.
  DFFASRHQNx1_ASAP7_75t_SL u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (released)
  );

  // ==========================================================================
  // Test bypass
  // ==========================================================================

  // A kit cell keeps the bypass a true mux, so case analysis on scan_mode
  // removes the unused arc in every mode.
  assign scan_mode_n = ~scan_mode;

  AO22x1_ASAP7_75t_SL u_bypass (
    .A1 (rst_n_in),
    .A2 (scan_mode),
    .B1 (released),
    .B2 (scan_mode_n),
    .Y  (rst_n_out)
  );

endmodule
