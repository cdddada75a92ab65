# ============================================================================
# greiz_cdp_handshake.toml : top-level sign-off after the handshake ECO
# ============================================================================

include  = ["signoff/greiz_cdp.limits.toml", "signoff/greiz_cdp_power_$window.toml"]
design   = "designs/greiz_cdp_handshake.json"
name    = "greiz_cdp_handshake$name_suffix"
patience = 4

# The handshake ECO's patched copy, the partition's layout, views and
# sign-off report, and the top's databases. The window and power goal are
# release 1.2's, which this ECO keeps.
[vars]
window          = "frame"
# The whole run's configuration is named apart (-D name_suffix=_run), so its
# figures are judged against its own record
name_suffix     = ""
src             = "build/eco_handshake/src"
partition_build = "build/eco_handshake/cdp_channel"
partition_views = "build/eco_handshake/cdp_channel/views"
partition_name  = "cdp_channel_handshake"
top_build       = "build/eco_handshake/greiz_cdp"

[files]
synth = "$top_build/1_synth.v"
odb   = "$top_build/12_final.odb"
gds   = "$top_build/12_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "fast"
sdc  = ["$src/constraints/greiz_cdp_fast.sdc"]

[[mode]]
name = "standard"
sdc  = ["$src/constraints/greiz_cdp_standard.sdc"]

[[mode]]
name = "shift"
sdc  = ["$src/constraints/greiz_cdp_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name   = "cdp_channel"
lef    = "$partition_views/cdp_channel.lef"
gds    = "$partition_build/12_final.gds"
report = "build/signoff/$partition_name/report.json"
lib  = { slow = "$partition_views/cdp_channel_slow.lib", typical = "$partition_views/cdp_channel_typical.lib", fast = "$partition_views/cdp_channel_fast.lib" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Drivers and loads of every port, clocks included
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Column bus, ISP and ring in shift: the fast figures on scan_clk
[[timing.port]]
name     = "col_*"
modes    = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name      = "isp_*"
modes     = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

# Scan: the tester gets 4 ns each way in shift
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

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
from     = ["u_clock_mux.u_sync_fast.u_stage2", "u_clock_mux.u_sync_std.u_stage2", "u_clock_mux.u_open_scan", "u_cal_regs.mode_std"]
gated_by = ["u_clock_mux.u_sync_fast.u_stage2", "u_clock_mux.u_sync_std.u_stage2", "u_clock_mux.u_open_scan", "u_cal_regs.mode_std"]
reason   = "each mux input is enabled only after the other enables are seen low in its own clock, and the clock select gates the request"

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
scheme = "other"
from   = ["u_channel0.scan_out[1]", "u_channel0.scan_out[2]", "u_channel0.scan_out[3]", "u_channel0.scan_out[4]",
          "u_channel1.scan_out[1]", "u_channel1.scan_out[2]", "u_channel1.scan_out[3]", "u_channel1.scan_out[4]",
          "u_channel2.scan_out[1]", "u_channel2.scan_out[2]", "u_channel2.scan_out[3]", "u_channel2.scan_out[4]"]
to     = ["u_channel1.scan_in[1]",  "u_channel1.scan_in[2]",  "u_channel1.scan_in[3]",  "u_channel1.scan_in[4]",
          "u_channel2.scan_in[1]",  "u_channel2.scan_in[2]",  "u_channel2.scan_in[3]",  "u_channel2.scan_in[4]",
          "u_channel3.scan_in[1]",  "u_channel3.scan_in[2]",  "u_channel3.scan_in[3]",  "u_channel3.scan_in[4]"]
modes  = ["fast", "standard"]
reason = "chains 1 to 4 leave a partition from a ring-clock lockup latch and enter the next at a core flop's SI pin, which is read only in shift, where both ends run on scan_clk, since scan_en is 0 in the functional modes"

[[crossing]]
scheme = "other"
from   = ["ring_rst_n", "rst_n"]
to     = ["u_channel0.rst_n", "u_channel1.rst_n", "u_channel2.rst_n", "u_channel3.rst_n",
          "u_channel0.ring_rst_n", "u_channel1.ring_rst_n", "u_channel2.ring_rst_n", "u_channel3.ring_rst_n"]
modes  = ["fast", "standard"]
reason = "asynchronous resets into the partitions, released inside each by its reset synchronizers and mux enable clears, which the partition's reset entry checks"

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

# The first partition's scan inputs are held at 0 because ports takes only
# top-level ports.
[[inserted]]
hold   = { "u_channel0/scan_in" = 0 }
stage  = "layout"
reason = "the scan stage joins the top's chain ends to the first partition's scan inputs, which come straight from the scan_in ports in the RTL and reach only scan flops' SI pins inside the partition"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*", "u_clock_mux.u_open_scan", "u_clock_mux.u_ring_mux.u_open_ring", "u_clock_mux.u_ring_mux.u_open_scan"]
reason = "each chain ends on a DLLx1 lockup latch and has one wherever it changes clock root, and u_open_scan, u_open_ring and the ring mux's u_open_scan copy the gate latches of the core and ring scan muxes"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The window and its power goal are included from greiz_cdp_power_frame.toml,
# the frame's first to last pixel beat; -D window=run includes
# greiz_cdp_power_run.toml, the whole run.
[power]
workload = "+test=workload +cases=$src/tests/cases"

# ----------------------------------------------------------------------------
# Frozen release 1.2 layout
# ----------------------------------------------------------------------------

[frozen]
start = "build/eco_power/greiz_cdp/12_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]

# ----------------------------------------------------------------------------
# Cells changed by the ECO
# ----------------------------------------------------------------------------

reason = "the ECO adds the ring node's busy flop, its synchronizer and the request's gate, and the CAL_STATUS read of each flag with its event; the new cells are legalized with every start cell locked, so none moves"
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
  "u_ring_node.ring_out_data[19]$_SDFF_PN0_",
  "u_cal_regs.hist_address[11]$_SDFFE_PN0P_",

  # Logic changed: ack without the core reset, and the held fields and
  # flags behind the clock gate that finish opens, since a frame aborts
  # only once busy_synced is 0
  "u_ring_node.ack",
  "u_ring_node.hold_*",

  # Logic changed: the read data register of each CAL_STATUS flag, whose
  # read mux takes the flag with its event (the frozen check names the
  # register whose input logic changed, not the mux's gate)
  "u_cal_regs.reg_rdata[1]",
  "u_cal_regs.reg_rdata[2]",
  "u_cal_regs.reg_rdata[3]",
  "u_cal_regs.reg_rdata[4]",
]

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------

# The new cells, and the hold buffers of the repair
[[goal]]
figure = "cells_added"
max    = 15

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
max    = 11283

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
