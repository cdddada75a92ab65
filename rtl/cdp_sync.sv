// ============================================================================
// cdp_sync.sv : two-flop synchronizer without reset
// ============================================================================

module cdp_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_n;

  // The first stage holds the complement of d and the second restores it, so
  // no inverter sits between the stages or after them.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    DFFHQNx1_ASAP7_75t_SL u_stage1 (
      .CLK (clk),
      .D   (d[i]),
      .QN  (stage1_n[i])
    );

    DFFHQNx1_ASAP7_75t_SL u_stage2 (
      .CLK (clk),
      .D   (stage1_n[i]),
      .QN  (q[i])
    );
  end

endmodule
