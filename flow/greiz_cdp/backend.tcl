# ============================================================================
# backend.tcl : top clock tree, routing and finishing values
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Each corner reads the partition's view of that corner, written in a
# session of its own from the routed block.
set corner_macro_libs [dict create \
  slow    [list $platform/lib/NLDM/fakeram_256x128.lib $partition_views/cdp_channel_slow.lib] \
  fast    [list $platform/lib/NLDM/fakeram_256x128.lib $partition_views/cdp_channel_fast.lib] \
  typical [list $platform/lib/NLDM/fakeram_256x128.lib $partition_views/cdp_channel_typical.lib]]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_root_buffer  BUFx12_ASAP7_75t_SL
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_wire_layer   M5
set cluster_size       10
set cluster_diameter   15
set sram_masters       [list $hist_master]
set port_buffer        BUFx4_ASAP7_75t_SL

# The ring tree is built below a root buffer at the ring scan mux
set ring_root_buffer   BUFx12_ASAP7_75t_SL

# Buffers that delay the ring tree's root to the core tree's latency
set delay_buffers      {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set ring_tolerance     4.0

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold buffers on the partitions' column inputs can only stand in the
# channels and the band. With a 30 ps margin the repair stopped there with
# RSZ-0060 after 1,810 buffers (run T9), so the top keeps 10 ps.
set setup_margin 20.0
set hold_margin  10.0

# The ECO repairs slew and load on the extracted block as well, with a
# margin, since one net read 23.12 fF against 23.04 fF at FF after
# routing (run T12).
set eco_design_margin 10

# The column nets stay untouched until the ECO, which may put hold buffers
# on the partition side of each port buffer, in the rows south of the
# partitions. The flow's estimate read -9.7 ps at P3's column pins at FF
# after global routing (run T13).
set eco_hold_pins col_*

# The top's ECO keeps 15 ps of hold, and times the registers behind clock
# gates in shift as well (scan_in[2] to u_ring_node/hold_addr[7] read
# -2.7 ps in sign-off of run T13, and was untimed in the ECO).
set eco_hold_margin 15.0
set eco_free_scan_en 1

# Crossings that only the shift mode times, as in the partition
set shift_hold_pins {u_ring_node/hold_data*/D}
set shift_hold_buffer BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set layer_adjustment 0.25
