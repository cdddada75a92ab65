# ============================================================================
# cdp_channel_power_run.toml : power window and power goal of cdp_channel_power.toml
# ============================================================================

# Included by cdp_channel_power.toml with window = "run": the whole workload
# run.
[power]
from_ns = 0
to_ns   = 6035

# Release 1.2's goal for the partition over the whole run, against release
# 1.1's 26.48 mW
[[goal]]
figure = "power_mw"
max    = 20.0
