# ============================================================================
# synth.sdc : clocks for synthesis and the netlist database
# ============================================================================

# Mapping reads only the period. Budgets, modes and derates come from the
# constraints at placement.
create_clock -name clk_fast -period 1000  [get_ports clk_fast]
create_clock -name clk_std  -period 1250  [get_ports clk_std]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
