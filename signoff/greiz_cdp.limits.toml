# Greiz-CDP top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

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

# Column bus, launched by the array
[[timing.port]]
name = "col_*"
modes = ["fast"]
input_ns = [0.0, 0.500]
against = "mean"

[[timing.port]]
name = "col_*"
modes = ["standard"]
input_ns = [0.0, 0.600]
against = "mean"

# ISP outputs
[[timing.port]]
name = "isp_*"
modes = ["fast"]
output_ns = [0.0, 0.450]
against = "mean"

[[timing.port]]
name = "isp_*"
modes = ["standard"]
output_ns = [0.0, 0.560]
against = "mean"

# Register ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["fast", "standard"]
input_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = "ring_out_*"
modes = ["fast", "standard"]
output_ns = [0.0, 4.0]
against = "mean"

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 5.0

# Sustained fast-mode throughput and signal-code-to-pixel latency, from the bench
[[goal]]
figure = "bench_gpixel_per_s"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 10

# Outline: the 8:1 strip that an upright 256x128 bank needs, 52% at this level
[[goal]]
figure = "die_area_um2"
max = 64800
