# ============================================================================
# backend.tcl : partition clock tree, routing and finishing values
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The SRAM view is typical only, so both corners read it and the
# constraints derate it.
set corner_macro_libs [dict create \
  slow    [list $platform/lib/NLDM/fakeram7_256x32.lib] \
  fast    [list $platform/lib/NLDM/fakeram7_256x32.lib] \
  typical [list $platform/lib/NLDM/fakeram7_256x32.lib]]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_root_buffer  BUFx12_ASAP7_75t_SL
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_wire_layer   M5
set cluster_size       10
set cluster_diameter   15
set sram_masters       [list $bank_master]
set port_buffer        BUFx4_ASAP7_75t_SL

# Buffers that delay the ring tree's root to the core tree's latency
set delay_buffers      {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set ring_tolerance     4.0

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold at FF lost 18 ps from global route to extraction in run R2, and
# reads a few ps worse again in flat timing. The setup margin covers the
# shift mode, whose port budgets count from the mean of the core and ring
# trees together.
set setup_margin 20.0
set hold_margin  30.0

# Crossings that only the shift mode times, where the ring side and the
# core share scan_clk. The flow mode cuts their hold, so each capture pin
# gets one buffer.
set shift_hold_pins {u_ring_node/hold_data*/D}
set shift_hold_buffer BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set layer_adjustment 0.25
