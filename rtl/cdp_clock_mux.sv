// ============================================================================
// cdp_clock_mux.sv : glitch-free core clock mux and ring scan mux
// ============================================================================

module cdp_clock_mux (
  input  logic clk_fast,
  input  logic clk_std,
  input  logic scan_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic select_std,
  output logic core_clk,
  output logic ring_core_clk
);

  logic run_std;
  logic request_fast;
  logic request_std;
  logic request_scan;
  logic clear_fast_n;
  logic clear_std_n;
  logic clear_scan_n;
  logic permit_fast;
  logic permit_std;
  logic permit_scan;
  logic enable_fast;
  logic enable_std;
  logic enable_scan;
  logic open_scan;
  logic gated_fast;
  logic gated_std;
  logic gated_scan;
  logic scan_mode_n;

  // ==========================================================================
  // Requests and clears
  // ==========================================================================

  // rst_n forces the request to clk_fast, or to scan_clk in scan mode, and
  // clears the other two enable chains without a clock. A stopped clk_std
  // therefore cannot hold the level without a clock during reset.
  assign run_std      = select_std & rst_n;
  assign request_fast = ~scan_mode & ~run_std;
  assign request_std  = ~scan_mode & run_std;
  assign request_scan = scan_mode;

  assign clear_fast_n = rst_n | ~scan_mode;
  assign clear_std_n  = rst_n;
  assign clear_scan_n = rst_n | scan_mode;

  // Each input is admitted only while the enables of the other two, taken
  // from their own synchronizer outputs, are low. These cross from foreign
  // domains into the first stage together with the request.
  assign permit_fast = request_fast & ~enable_std & ~enable_scan & ~open_scan;
  assign permit_std  = request_std & ~enable_fast & ~enable_scan & ~open_scan;
  assign permit_scan = request_scan & ~enable_fast & ~enable_std;

  // ==========================================================================
  // Enable synchronizers
  // ==========================================================================

  cdp_sync_clear u_sync_fast (
    .clk     (clk_fast),
    .clear_n (clear_fast_n),
    .d       (permit_fast),
    .q       (enable_fast)
  );

  cdp_sync_clear u_sync_std (
    .clk     (clk_std),
    .clear_n (clear_std_n),
    .d       (permit_std),
    .q       (enable_std)
  );

  cdp_sync_clear u_sync_scan (
    .clk     (scan_clk),
    .clear_n (clear_scan_n),
    .d       (permit_scan),
    .q       (enable_scan)
  );

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // An enable changes just after a rising edge of its own clock, while the
  // gate latch is closed, so every gated pulse is whole. An asynchronous
  // clear that lands inside the latch setup window of a rising edge can
  // shorten that one pulse. This happens only as rst_n asserts.
  cdp_icg u_gate_fast (
    .clk_in      (clk_fast),
    .enable      (enable_fast),
    .test_enable (1'b0),
    .clk_out     (gated_fast)
  );

  cdp_icg u_gate_std (
    .clk_in      (clk_std),
    .enable      (enable_std),
    .test_enable (1'b0),
    .clk_out     (gated_std)
  );

  cdp_icg u_gate_scan (
    .clk_in      (scan_clk),
    .enable      (enable_scan),
    .test_enable (1'b0),
    .clk_out     (gated_scan)
  );

  // A scan_clk high phase (5 ns) outlasts the two-flop wait of the other
  // inputs, and the enable falls before the gate closes. This latch copies
  // the gate latch, so the PLL inputs are admitted only once the scan gate
  // has taken the low enable while scan_clk is low.
  DLLx1_ASAP7_75t_SL u_open_scan (
    .CLK (scan_clk),
    .D   (enable_scan),
    .Q   (open_scan)
  );

  // ==========================================================================
  // Clock outputs
  // ==========================================================================

  OR3x2_ASAP7_75t_SL u_combine (
    .A (gated_fast),
    .B (gated_std),
    .C (gated_scan),
    .Y (core_clk)
  );

  // scan_mode is static, so a plain mux serves the ring clock.
  assign scan_mode_n = ~scan_mode;

  AO22x2_ASAP7_75t_SL u_ring_mux (
    .A1 (scan_clk),
    .A2 (scan_mode),
    .B1 (ring_clk),
    .B2 (scan_mode_n),
    .Y  (ring_core_clk)
  );

endmodule
