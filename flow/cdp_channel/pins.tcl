# ============================================================================
# pins.tcl : partition pins by interface and edge
# ============================================================================

lassign [die_box]  die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# ----------------------------------------------------------------------------
# Column bus, south
# ----------------------------------------------------------------------------

# Lane l's sixteen bits lie under its slice, in lane order from the west.
# The sideband, which every lane reads, sits in the middle of the edge.
set lane_bits [port_bits col_code]
set half      [expr {[llength $lane_bits] / 2}]
set sideband  {}
foreach name {col_valid col_signal col_line_start col_frame_start} {
  lappend sideband {*}[port_bits $name]
}
set south [concat [lrange $lane_bits 0 [expr {$half - 1}]] $sideband [lrange $lane_bits $half end]]
spread_pins $south S [expr {$core_x0 + $pin_keepout}] [expr {$core_x1 - $pin_keepout}] $pin_layer_ns

# ----------------------------------------------------------------------------
# ISP and controls, north
# ----------------------------------------------------------------------------

# The ISP pins lie over the packer, between the inner banks, with clocks,
# resets and test controls in the middle of the edge.
set inner_west $core_x1
set inner_east $core_x0
foreach inst [instances_of $bank_master] {
  set bank [index_in_name [$inst getName] {bank\[?(\d+)}]
  set box [$inst getBBox]
  if {$bank == 1} {
    set inner_west [microns [$box xMax]]
  } elseif {$bank == 2} {
    set inner_east [microns [$box xMin]]
  }
}

set isp {}
foreach name {isp_pixel isp_valid isp_line_start isp_line_end isp_frame_start isp_frame_end} {
  lappend isp {*}[port_bits $name]
}
set controls {}
foreach name {clk_fast clk_std ring_clk scan_clk rst_n ring_rst_n scan_mode scan_en} {
  lappend controls {*}[port_bits $name]
}
set half  [expr {[llength $isp] / 2}]
set north [concat [lrange $isp 0 [expr {$half - 1}]] $controls [lrange $isp $half end]]
spread_pins $north N [expr {$inner_west + $macro_halo_x}] [expr {$inner_east - $macro_halo_x}] $pin_layer_ns

# ----------------------------------------------------------------------------
# Neighbour chains, west and east
# ----------------------------------------------------------------------------

# Both edges list the chains in one order, so a pin and its partner in the
# next copy share a height and join across the channel with a straight wire.
set west {}
set east {}
foreach {west_name east_name} {
  ring_in_valid  ring_out_valid
  ring_in_data   ring_out_data
  load_in_valid  load_out_valid
  load_in_data   load_out_data
  scan_in        scan_out
  tap_out_valid  tap_in_valid
  tap_out_data   tap_in_data
} {
  lappend west {*}[port_bits $west_name]
  lappend east {*}[port_bits $east_name]
}
spread_pins $west W [expr {$core_y0 + $pin_keepout}] [expr {$core_y1 - $pin_keepout}] $pin_layer_ew
spread_pins $east E [expr {$core_y0 + $pin_keepout}] [expr {$core_y1 - $pin_keepout}] $pin_layer_ew
