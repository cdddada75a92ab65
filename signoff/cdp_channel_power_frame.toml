# ============================================================================
# cdp_channel_power_frame.toml : frame window and power goal of the ECOs
# ============================================================================

# Included by cdp_channel_power.toml and cdp_channel_handshake.toml with
# window = "frame": the frame's window of the workload run, its first to last
# pixel beat. The beats are those of eco/power/measure_window.sh on the
# patched RTL: 1,368 beats from 2486.25 to 3853.25 ns.
[power]
from_ns = 2486.25
to_ns   = 3853.25

# Release 1.2's goal: at least 5% below release 1.1's 29.00 mW in the same
# window (the power ECO record, section 1), for the partition
[[goal]]
figure = "power_mw"
max    = 27.55
