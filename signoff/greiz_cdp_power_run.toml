# ============================================================================
# greiz_cdp_power_run.toml : run window and power goal of the ECOs
# ============================================================================

# Included by greiz_cdp_power.toml and greiz_cdp_handshake.toml with window =
# "run": the whole workload run.
[power]
from_ns = 0
to_ns   = 6035

# Release 1.2's goal for the block (the top with its four partitions) over the
# whole run, against release 1.1's 138.78 mW
[[goal]]
figure = "power_mw"
max    = 110.0
