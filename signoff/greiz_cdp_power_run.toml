# ============================================================================
# greiz_cdp_power_run.toml : power window and power goal of greiz_cdp_power.toml
# ============================================================================

# Included by greiz_cdp_power.toml with window = "run": the whole workload
# run.
[power]
from_ns = 0
to_ns   = 6035

# Release 1.2's goal for the block (the top with its four partitions) over the
# whole run, against release 1.1's 138.78 mW
[[goal]]
figure = "power_mw"
max    = 110.0
