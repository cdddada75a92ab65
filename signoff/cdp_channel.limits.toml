# Greiz-CDP channel partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[timing]

[[timing.clock]]
name = "clk_fast"
modes = ["fast", "standard", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_std"
modes = ["fast", "standard", "shift"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "ring_clk"
modes = ["fast", "standard", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["fast", "standard", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x32 = 3.0

# Outline at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6500
