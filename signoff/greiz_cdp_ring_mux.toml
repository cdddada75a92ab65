# ============================================================================
# greiz_cdp_ring_mux.toml : top-level sign-off after the ring mux ECO
# ============================================================================

include  = "signoff/greiz_cdp.limits.toml"
design   = "designs/greiz_cdp_ring_mux.json"
patience = 4

# Partition abstract and timing views, by default those of the partition ECO
[vars]
partition_build = "build/eco_ring_mux/cdp_channel"
partition_views = "build/eco_ring_mux/cdp_channel/views"
top_build       = "build/eco_ring_mux/greiz_cdp"

[files]
synth = "$top_build/1_synth.v"
odb   = "$top_build/12_final.odb"
gds   = "$top_build/12_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "fast"
sdc  = ["build/eco_ring_mux/src/constraints/greiz_cdp_fast.sdc"]

[[mode]]
name = "standard"
sdc  = ["build/eco_ring_mux/src/constraints/greiz_cdp_standard.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco_ring_mux/src/constraints/greiz_cdp_shift.sdc"]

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
report = "build/signoff/cdp_channel_ring_mux/report.json"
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
from   = ["u_ring_node.req", "u_ring_node.ack"]
reason = "four-phase handshake between the ring side and the core register bus"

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

[power]
workload = "+test=workload +cases=build/eco_ring_mux/src/tests/cases"

# ----------------------------------------------------------------------------
# Frozen release 1.0 layout
# ----------------------------------------------------------------------------

[frozen]
start = "build/greiz_cdp/12_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]

# ----------------------------------------------------------------------------
# Cells changed by the ECO
# ----------------------------------------------------------------------------

reason = "the ECO replaces the AO22 ring scan mux by the glitch-free two-input mux and brings the ring tree back to the core tree's latency in shift"
except = [
  # Removed: the release's AO22 ring scan mux
  "u_clock_mux.u_ring_mux",

  # Added: the glitch-free ring scan mux, from the resynthesized netlist.
  # Its eight gates and three tie cells, and the two hold buffers that the
  # repair put between the synchronizer stages (hold2712, hold2713), change
  # no register, clock cell or start cell, so sign-off counts them under
  # cells_added alone.
  "u_clock_mux.u_ring_mux.u_combine",              # OR2 that drives ring_core_clk
  "u_clock_mux.u_ring_mux.u_gate_ring.u_cell",     # ring_clk clock gate
  "u_clock_mux.u_ring_mux.u_gate_scan.u_cell",     # scan_clk clock gate
  "u_clock_mux.u_ring_mux.u_open_ring",            # copy of the ring_clk gate latch
  "u_clock_mux.u_ring_mux.u_open_scan",            # copy of the scan_clk gate latch
  "u_clock_mux.u_ring_mux.u_sync_ring.u_stage1",   # ring_clk enable synchronizer, first stage
  "u_clock_mux.u_ring_mux.u_sync_ring.u_stage2",   # ring_clk enable synchronizer, second stage
  "u_clock_mux.u_ring_mux.u_sync_scan.u_stage1",   # scan_clk enable synchronizer, first stage
  "u_clock_mux.u_ring_mux.u_sync_scan.u_stage2",   # scan_clk enable synchronizer, second stage

  # Removed: the new gate adds about 17 ps to the ring tree in shift, and
  # without this BUFx2 its mean lies within 4 ps of the core tree's
  "ring_delay_3",

  # Input net changed: the first remaining delay buffer now hangs on u_combine
  "ring_delay_2",

  # Resized BUFx6f to BUFx12f and moved 0.8 um: the scan_clk trunk's tap
  # at the top carries the new mux's four scan_clk pins, and the core mux's
  # scan gate keeps its release arrival within 2 ps
  "trunk_scan_clk_pad_top_5",

  # Resized: the core mux's OR3x2 to OR3x1 and its three gates from ICGx1
  # to ICGx2, which widen the low phase at the mux output by 5 to 6 ps at
  # SS against the 450 ps limit
  "u_clock_mux.u_combine",
  "u_clock_mux.u_gate_fast.u_cell",
  "u_clock_mux.u_gate_std.u_cell",
  "u_clock_mux.u_gate_scan.u_cell",

  # Logic changed: the ring tree's registers and lockup latches are clocked
  # through the new gates in place of the AO22
  "u_ring_node.*",
  "u_ring_reset.*",
  "ring_out_data*",
  "ring_out_valid",
  "scan_lockup_0_0",
  "scan_lockup_1_0",
  "scan_lockup_2_0",
  "scan_lockup_5_0",
  "scan_lockup_6_0",
  "scan_lockup_7_0",
]

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------

# The new mux's cells with two hold buffers, and the two cells it replaces
# or makes redundant
[[goal]]
figure = "cells_added"
max    = 21

[[goal]]
figure = "cells_removed"
max    = 2

# The scan_clk tap buffer and the core mux's OR cell and three gates
[[goal]]
figure = "cells_resized"
max    = 5

# Every signal net is routed again, since the detailed router stops on a
# block whose untouched wires are kept. The bound is the top's 11,283
# routed nets.
[[goal]]
figure = "nets_rerouted"
max    = 11283
