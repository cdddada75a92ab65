# ============================================================================
# settings.tcl : top-level floorplan, grid and placement values
# ============================================================================

# ----------------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------------

set partition_views $::env(PARTITION_VIEWS)
set macro_lefs [list $platform/lef/fakeram_256x128.lef $partition_views/cdp_channel.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $partition_views/cdp_channel.lib]
set hist_master fakeram_256x128
# The two banks on each edge stand apart, since the access via on the first
# pin of the east bank is within M4 spacing of the west bank's obstruction
# when they abut (two Metal Spacing markers that the router could not clear
# in run T11).
set hist_gap    0.5

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization   0.52
set core_margin   1.08
set east_margin   5.0
set band_height   8.0
set channel_width 10.0
set site_name     asap7sc7p5t
set tap_distance  25

# Half a channel of halo on each side of a partition cuts every row out of
# the channels, so no short row there is left without a tap.
set macro_halo_x  [expr {$channel_width / 2}]
set macro_halo_y  2.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_ns  M5
set pin_layer_ew  M4
set pin_keepout   2.0

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_layers    {M2 M7}
set clock_layers     {M4 M7}
set supply_pin_layer M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains  8
set scan_exclude {u_clock_mux/* u_core_reset/* u_ring_reset/*}

# Clock roots in chain order: the ring side, then the core, so that every
# top chain hands over from a core lockup latch to the first core register
# of P0. The ring output registers stand at the far end of the strip, and a
# core latch ahead of them would leave the long hop only half a core period.
set scan_root_order {u_clock_mux/u_ring_mux u_clock_mux/u_combine}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.62
set slvt_share    0.28
