// ============================================================================
// cdp_probes_channel_netlist.svh : mux probes, RTL top and routed partitions
// ============================================================================

`define TOP_CORE_CLK   dut.u_clock_mux.core_clk
`define TOP_RING_CLK   dut.u_clock_mux.ring_core_clk
`define TOP_SELECT     dut.u_clock_mux.select_std

// The routed netlist keeps the mux output nets and the MODE bit by name
`define P0_CORE_CLK    dut.u_channel0.core_clk
`define P0_RING_CLK    dut.u_channel0.ring_core_clk
`define P0_SELECT      dut.u_channel0.mode_std

`define P1_CORE_CLK    dut.u_channel1.core_clk
`define P1_RING_CLK    dut.u_channel1.ring_core_clk
`define P1_SELECT      dut.u_channel1.mode_std

`define P2_CORE_CLK    dut.u_channel2.core_clk
`define P2_RING_CLK    dut.u_channel2.ring_core_clk
`define P2_SELECT      dut.u_channel2.mode_std

`define P3_CORE_CLK    dut.u_channel3.core_clk
`define P3_RING_CLK    dut.u_channel3.ring_core_clk
`define P3_SELECT      dut.u_channel3.mode_std

`define CORRECTION_MEM(p, b) dut.u_channel``p``.u_correct_u_bank``b``_u_macro.mem
`define HISTOGRAM_MEM(b)     dut.u_cal_histogram.u_bank``b``.u_macro.mem
