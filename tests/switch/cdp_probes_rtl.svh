// ============================================================================
// cdp_probes_rtl.svh : mux probe points of the RTL hierarchy
// ============================================================================

`define TOP_CORE_CLK   dut.u_clock_mux.core_clk
`define TOP_RING_CLK   dut.u_clock_mux.ring_core_clk
`define TOP_SELECT     dut.u_clock_mux.select_std

`define P0_CORE_CLK    dut.u_channel0.u_clock_mux.core_clk
`define P0_RING_CLK    dut.u_channel0.u_clock_mux.ring_core_clk
`define P0_SELECT      dut.u_channel0.u_clock_mux.select_std

`define P1_CORE_CLK    dut.u_channel1.u_clock_mux.core_clk
`define P1_RING_CLK    dut.u_channel1.u_clock_mux.ring_core_clk
`define P1_SELECT      dut.u_channel1.u_clock_mux.select_std

`define P2_CORE_CLK    dut.u_channel2.u_clock_mux.core_clk
`define P2_RING_CLK    dut.u_channel2.u_clock_mux.ring_core_clk
`define P2_SELECT      dut.u_channel2.u_clock_mux.select_std

`define P3_CORE_CLK    dut.u_channel3.u_clock_mux.core_clk
`define P3_RING_CLK    dut.u_channel3.u_clock_mux.ring_core_clk
`define P3_SELECT      dut.u_channel3.u_clock_mux.select_std

`define CORRECTION_MEM(p, b) dut.u_channel``p``.u_correct.u_bank``b``.u_macro.mem
`define HISTOGRAM_MEM(b)     dut.u_cal_histogram.u_bank``b``.u_macro.mem
