# ============================================================================
# cdp_channel_ring_mux.toml : channel partition sign-off after the ring mux ECO
# ============================================================================

include = "signoff/cdp_channel.limits.toml"
design  = "designs/cdp_channel_ring_mux.json"

[files]
synth = "build/eco_ring_mux/cdp_channel/1_synth.v"
odb   = "build/eco_ring_mux/cdp_channel/12_final.odb"
gds   = "build/eco_ring_mux/cdp_channel/12_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "fast"
sdc  = ["build/eco_ring_mux/src/constraints/cdp_channel_fast.sdc"]

[[mode]]
name = "standard"
sdc  = ["build/eco_ring_mux/src/constraints/cdp_channel_standard.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco_ring_mux/src/constraints/cdp_channel_shift.sdc"]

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

[power]
workload = "+test=workload +cases=build/eco_ring_mux/src/tests/cases"

# ----------------------------------------------------------------------------
# Frozen release 1.0 layout
# ----------------------------------------------------------------------------

[frozen]
start = "build/cdp_channel/12_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]

# ----------------------------------------------------------------------------
# Cells changed by the ECO
# ----------------------------------------------------------------------------

reason = "the ECO replaces the AO22 ring scan mux by the glitch-free two-input mux, brings the ring tree back to the core tree's latency in shift, and resizes the core mux's output cells for a wider low phase"
except = [
  # Removed: the release's AO22 ring scan mux
  "u_clock_mux.u_ring_mux",

  # Added: the glitch-free ring scan mux, from the resynthesized netlist.
  # Its eight gates and three tie cells change no register, clock cell or
  # start cell, so sign-off counts them under cells_added alone.
  "u_clock_mux.u_ring_mux.u_combine",              # OR2 that drives ring_core_clk
  "u_clock_mux.u_ring_mux.u_gate_ring.u_cell",     # ring_clk clock gate
  "u_clock_mux.u_ring_mux.u_gate_scan.u_cell",     # scan_clk clock gate
  "u_clock_mux.u_ring_mux.u_open_ring",            # copy of the ring_clk gate latch
  "u_clock_mux.u_ring_mux.u_open_scan",            # copy of the scan_clk gate latch
  "u_clock_mux.u_ring_mux.u_sync_ring.u_stage1",   # ring_clk enable synchronizer, first stage
  "u_clock_mux.u_ring_mux.u_sync_ring.u_stage2",   # ring_clk enable synchronizer, second stage
  "u_clock_mux.u_ring_mux.u_sync_scan.u_stage1",   # scan_clk enable synchronizer, first stage
  "u_clock_mux.u_ring_mux.u_sync_scan.u_stage2",   # scan_clk enable synchronizer, second stage

  # Removed: the new gate adds about 13 ps to the ring tree in shift, and
  # without this BUFx2 its mean lies within 4 ps of the core tree's
  "ring_delay_2",

  # Input net changed: the remaining delay buffer now hangs on u_combine
  "ring_delay_1",

  # Resized BUFx4 to BUFx5 and moved by one row: the port buffer carries the
  # new mux's four scan_clk pins, and the core mux's scan gate keeps its
  # release arrival
  "scan_clk_port_buffer",

  # Resized: the core mux's OR3x2 to OR3x1 and its three gates from ICGx1
  # to ICGx2, which widen the low phase at the mux output by 5 to 6 ps at
  # SS against the 450 ps limit. The scan gate moved by one site.
  "u_clock_mux.u_combine",
  "u_clock_mux.u_gate_fast.u_cell",
  "u_clock_mux.u_gate_std.u_cell",
  "u_clock_mux.u_gate_scan.u_cell",

  # Resized: the core mux's OR3 (x2 to x1) and its three clock gates (x1 to
  # x2) widen the core clock's low phase at SS; the wider scan gate takes
  # the free site to its west
  "u_clock_mux.u_combine",
  "u_clock_mux.u_gate_fast.u_cell",
  "u_clock_mux.u_gate_std.u_cell",
  "u_clock_mux.u_gate_scan.u_cell",

  # Logic changed: the ring tree's registers and lockup latches are clocked
  # through the new gates in place of the AO22
  "u_ring_node.*",
  "u_ring_reset.*",
  "scan_lockup_1_end",
  "scan_lockup_2_end",
  "scan_lockup_3_end",
  "scan_lockup_4_end",
]

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------

# The new mux's cells, and the two cells it replaces or makes redundant
[[goal]]
figure = "cells_added"
max    = 19

[[goal]]
figure = "cells_removed"
max    = 2

# The scan_clk port buffer and the core mux's OR cell and three gates
[[goal]]
figure = "cells_resized"
max    = 5

# Every signal net is routed again, since the detailed router stops on a
# block whose untouched wires are kept. The bound is the partition's
# 16,674 routed nets.
[[goal]]
figure = "nets_rerouted"
max    = 16674
