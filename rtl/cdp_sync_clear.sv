// ============================================================================
// cdp_sync_clear.sv : two-flop synchronizer with asynchronous clear
// ============================================================================

module cdp_sync_clear (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic stage1_n;

  // The first stage holds the complement of d, so a clear drives its QN high
  // through RESETN. The second stage holds q itself and is cleared to QN = 0
  // through SETN.
  DFFASRHQNx1_ASAP7_75t_SL u_stage1 (
    .CLK    (clk),
    .D      (d),
    .RESETN (clear_n),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (clear_n),
    .QN     (q)
  );

endmodule
