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

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The strip is as high as an upright histogram bank, rounded up to whole
# row pairs, and 8:1 gives its length. That brings the top to 52% with its
# partitions counted as macros.
set aspect        8.0
set bank_margin   0.6
set core_margin   1.08
set band_height   8.0
set channel_width 10.0
set site_name     asap7sc7p5t
set tap_distance  25
set utilization   0.52

# The top region west of P0 is as wide as in the first routed layout, so
# the trunks to P3 keep their measured delay. The rest of the strip's
# length lies east of P3 and carries the ring and scan outputs to the east
# edge.
set top_region    174.5

# Histogram banks stand upright in two facing pairs, east of a strip for
# the ring node and the west pins. Each pair's pins face a datapath column
# between them, at least a tapped row wide inside the halos.
set ring_strip    16.0
set hist_column   17.0

# The halo keeps rows a micron off every macro. Channel rows and the rows
# over the banks are narrower than a tapped row, so tapcell cuts them.
set macro_halo_x  1.0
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

# Registers that stand beside a unit after global placement, since their
# clock tree is that unit's
set register_anchors {ring_out_* u_ring_node}

set place_density 0.62
set slvt_share    0.28
