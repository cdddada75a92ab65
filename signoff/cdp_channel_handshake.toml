# ============================================================================
# cdp_channel_handshake.toml : channel partition sign-off after the handshake ECO
# ============================================================================

include = ["signoff/cdp_channel.limits.toml", "signoff/cdp_channel_power_$window.toml"]
design  = "designs/cdp_channel_handshake.json"
name    = "cdp_channel_handshake$name_suffix"

# The handshake ECO's patched copy and databases. The window and power
# goal are release 1.2's, which this ECO keeps.
[vars]
window          = "frame"
# The whole run's configuration is named apart (-D name_suffix=_run), so its
# figures are judged against its own record
name_suffix     = ""
src             = "build/eco_handshake/src"
partition_build = "build/eco_handshake/cdp_channel"

[files]
synth = "$partition_build/1_synth.v"
odb   = "$partition_build/12_final.odb"
gds   = "$partition_build/12_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "fast"
sdc  = ["$src/constraints/cdp_channel_fast.sdc"]

[[mode]]
name = "standard"
sdc  = ["$src/constraints/cdp_channel_standard.sdc"]

[[mode]]
name = "shift"
sdc  = ["$src/constraints/cdp_channel_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x32"

# The top's histogram banks, simulated by the top's bench in which the
# partition is tested where it stands
[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Drivers and loads of every port, clocks included
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Column bus and ISP: the top's figures with 60 ps for its wiring
[[timing.port]]
name     = "col_*"
modes    = ["fast", "shift"]
input_ns = [0.0, 0.560]

[[timing.port]]
name     = "col_*"
modes    = ["standard"]
input_ns = [0.0, 0.660]

[[timing.port]]
name      = "isp_*"
modes     = ["fast", "shift"]
output_ns = [0.0, 0.510]

[[timing.port]]
name      = "isp_*"
modes     = ["standard"]
output_ns = [0.0, 0.620]

# Neighbour chains: the receiver takes 400 ps, the sender reaches its pin
# 300 ps after its clock and holds the word for 80 ps
[[timing.port]]
name     = "load_in_*"
input_ns = [0.0, 0.400]

[[timing.port]]
name     = "tap_in_*"
input_ns = [0.0, 0.400]

[[timing.port]]
name     = "ring_in_*"
input_ns = [0.0, 0.400]

[[timing.port]]
name      = "load_out_*"
modes     = ["fast"]
output_ns = [-0.080, 0.670]

[[timing.port]]
name      = "tap_out_*"
modes     = ["fast"]
output_ns = [-0.080, 0.670]

[[timing.port]]
name      = "load_out_*"
modes     = ["standard"]
output_ns = [-0.080, 0.9125]

[[timing.port]]
name      = "tap_out_*"
modes     = ["standard"]
output_ns = [-0.080, 0.9125]

[[timing.port]]
name      = "load_out_*"
modes     = ["shift"]
output_ns = [-0.080, 9.400]

[[timing.port]]
name      = "tap_out_*"
modes     = ["shift"]
output_ns = [-0.080, 9.400]

[[timing.port]]
name      = "ring_out_*"
output_ns = [-0.080, 9.400]

# Scan: chain hops in shift count from the lockup latch's falling edge
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 5.400]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [-0.080, 4.400]

# Scan ports in the functional modes, and the test controls: a fifth of the
# core period
[[timing.port]]
name      = "scan_in*"
modes     = ["fast", "standard"]
input_pct = [0.0, 20.0]

[[timing.port]]
name       = "scan_out*"
modes      = ["fast", "standard"]
output_pct = [0.0, 20.0]
optional   = true

[[timing.port]]
name      = "scan_en"
input_pct = [0.0, 20.0]

[[timing.port]]
name      = "scan_mode"
input_pct = [0.0, 20.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clock_mux.u_sync_fast.u_stage2", "u_clock_mux.u_sync_std.u_stage2", "u_clock_mux.u_open_scan", "u_regs.mode_std"]
gated_by = ["u_clock_mux.u_sync_fast.u_stage2", "u_clock_mux.u_sync_std.u_stage2", "u_clock_mux.u_open_scan", "u_regs.mode_std"]
reason   = "each mux input is enabled only after the other two enables are seen low in its own clock, and the clock select gates the request"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clock_mux.u_ring_mux.u_open_ring", "u_clock_mux.u_ring_mux.u_open_scan"]
gated_by = ["u_clock_mux.u_ring_mux.u_open_ring", "u_clock_mux.u_ring_mux.u_open_scan"]
reason   = "the ring scan mux admits each input only after the other input's enable and its gate latch copy are seen low in its own clock, and scan_mode, which is static, gates the request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req", "u_ring_node.ack", "u_ring_node.busy"]
reason = "four-phase handshake between the ring side and the core register bus, with the core side's busy holding the next request off"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.u_stage2", "u_ring_reset.u_stage2"]
reason = "each side of the ring node sees the other side's synchronized reset, to drop a transfer in flight"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.hold_write", "u_ring_node.hold_addr", "u_ring_node.hold_data"]
reason = "request fields are held by the ring side while req is high and loaded by the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.read_data"]
reason = "read data is held by the core while ack is high and taken by the ring side after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["fast", "standard"]
reason = "asynchronous resets, asserted without a clock and released through the reset synchronizers and the mux enable clears"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in scan mode the reset synchronizers are bypassed, so the reset ports drive the registers' synchronous resets directly, and they stay released while the chains shift"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops, clock gates take scan_en and the chains are stitched after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*", "u_clock_mux.u_open_scan", "u_clock_mux.u_ring_mux.u_open_ring", "u_clock_mux.u_ring_mux.u_open_scan"]
reason = "each chain ends on a DLLx1 lockup latch and has one wherever it changes clock root, and u_open_scan, u_open_ring and the ring mux's u_open_scan copy the gate latches of the core and ring scan muxes"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The window and its power goal are included from cdp_channel_power_frame.toml,
# the frame's first to last pixel beat; -D window=run includes
# cdp_channel_power_run.toml, the whole run.
[power]
workload = "+test=workload +cases=$src/tests/cases"

# ----------------------------------------------------------------------------
# Frozen release 1.2 layout
# ----------------------------------------------------------------------------

[frozen]
start = "build/eco_power/cdp_channel/12_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]

# ----------------------------------------------------------------------------
# Cells changed by the ECO
# ----------------------------------------------------------------------------

reason = "the ECO adds the ring node's busy flop, its synchronizer and the request's gate; the new cells are legalized with every start cell locked, so none moves"
except = [
  # Added: busy and its synchronizer, as scan flops in the chains. The new
  # logic cells (the OR of the three handshake flops' inputs, the inverter
  # to the synchronizer and the request's NAND and AND) change no start cell.
  "u_ring_node.busy$_DFF_P_",
  "u_ring_node.u_sync_busy.g_bit[0].u_stage1",
  "u_ring_node.u_sync_busy.g_bit[0].u_stage2",

  # Logic changed: the request's input, and the scan inputs of the flops
  # that the new scan flops stand before (the swap names them in its log)
  "u_ring_node.req$_SDFF_PN0_",
  "u_ring_node.u_sync_ack.g_bit[0].u_stage2",
  "u_ring_node.ring_out_data[25]$_SDFF_PN0_",
  "u_correct.g_lane[0].coarse_m2[2]$_DFF_P_",

  # Logic changed: ack without the core reset, and the held fields and
  # flags behind the clock gate that finish opens, since a frame aborts
  # only once busy_synced is 0
  "u_ring_node.ack",
  "u_ring_node.hold_*",
]

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------

# The new cells, and the hold buffers of the repair
[[goal]]
figure = "cells_added"
max    = 11

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Every signal net is routed again, as in releases 1.1 and 1.2. The bound is
# the level's routed nets.
[[goal]]
figure = "nets_rerouted"
max    = 16674

# Hold at least +5 ps in every mode at every corner
[[goal]]
figure = "hold_slack_fast_SS_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_fast_TT_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_fast_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_standard_SS_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_standard_TT_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_standard_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_TT_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.005
