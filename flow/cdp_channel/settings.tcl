# ============================================================================
# settings.tcl : partition floorplan, grid and placement values
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_lefs [list $platform/lef/fakeram7_256x32.lef]
set macro_libs [list $platform/lib/NLDM/fakeram7_256x32.lib]
set bank_master fakeram7_256x32
set bank_count  4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization   0.52
set aspect        [expr {107.0 / 70.0}]
set core_margin   1.08
set macro_halo_x  2.0
set macro_halo_y  2.0
set site_name     asap7sc7p5t
set tap_distance  25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_ns  M5
set pin_layer_ew  M4
set pin_keepout   2.0

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_layers    {M2 M6}
set clock_layers     {M4 M6}
set supply_pin_layer M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains 8

# Flops that stay off the chains: the mux enable synchronizers and the reset
# synchronizers.
set scan_exclude {u_clock_mux/* u_core_reset/* u_ring_reset/*}

# Clock roots in chain order: the core, then the ring side. A chain then
# enters on a core register and leaves from a ring-side lockup latch, whose
# bit the next partition's first core register takes a whole core period
# later. A core latch ahead of a ring register would leave the hop across
# the channel half a core period.
set scan_root_order {u_clock_mux/u_combine u_clock_mux/u_ring_mux}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.62

# Share of cells left in SLVT after placement, below the specification's 32%
# to leave room for the clock tree's SLVT buffers.
set slvt_share 0.28
