# ============================================================================
# cdp_channel_power_run.toml : run window and power goal of the ECOs
# ============================================================================

# Included by cdp_channel_power.toml and cdp_channel_handshake.toml with
# window = "run": the whole workload run.
[power]
from_ns = 0
to_ns   = 6035

# Release 1.2's goal for the partition over the whole run, against release
# 1.1's 26.48 mW
[[goal]]
figure = "power_mw"
max    = 20.0
