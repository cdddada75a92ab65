# ============================================================================
# greiz_cdp_power_frame.toml : frame window and power goal of the ECOs
# ============================================================================

# Included by greiz_cdp_power.toml and greiz_cdp_handshake.toml with window =
# "frame": the frame's window of the workload run, its first to last pixel
# beat. The beats are those of eco/power/measure_window.sh on the patched RTL:
# 1,368 beats from 2486.25 to 3853.25 ns.
[power]
from_ns = 2486.25
to_ns   = 3853.25

# Release 1.2's goal: at least 10% below release 1.1's 149.12 mW in the same
# window (the power ECO record, section 1), for the block (the top with its four
# partitions)
[[goal]]
figure = "power_mw"
max    = 134.2
