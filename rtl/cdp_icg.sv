// ============================================================================
// cdp_icg.sv : integrated clock gate wrapper
// ============================================================================

module cdp_icg (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  ICGx1_ASAP7_75t_SL u_cell (
    .CLK  (clk_in),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_out)
  );

endmodule
