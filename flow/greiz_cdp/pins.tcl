# ============================================================================
# pins.tcl : top-level pins by interface and edge
# ============================================================================

lassign [die_box]  die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# The partition pin behind a top port, as its centre in um. The search
# follows the port's net back through up to three cells, since the top
# registers some outputs once more before its ports.
proc partition_pin_center {port} {
  set nets [list [[[block] findBTerm $port] getNet]]
  for {set depth 0} {$depth <= 3} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "cdp_channel"} {
          set box [$iterm getBBox]
          return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
        if {[$iterm isOutputSignal]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getSigType] ne "CLOCK"} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  error "port $port reaches no partition pin"
}

proc place_at_partition {ports edge layer} {
  lassign [die_box] x0 y0 x1 y1
  foreach port $ports {
    lassign [partition_pin_center $port] x y
    switch $edge {
      N { set location [list $x $y1] }
      S { set location [list $x $y0] }
      E { set location [list $x1 $y] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary -placed_status
  }
}

# ----------------------------------------------------------------------------
# Column bus and ISP
# ----------------------------------------------------------------------------

# Each partition's bits lie straight under and over its own pins.
set south {}
foreach name {col_code col_valid col_signal col_line_start col_frame_start} {
  lappend south {*}[port_bits $name]
}
place_at_partition $south S $pin_layer_ns

set north {}
foreach name {isp_pixel isp_valid isp_line_start isp_line_end isp_frame_start isp_frame_end} {
  lappend north {*}[port_bits $name]
}
place_at_partition $north N $pin_layer_ns

# ----------------------------------------------------------------------------
# Clocks, resets, ring and scan, west
# ----------------------------------------------------------------------------

# The west pins spread over the height of the ring strip. The clocks sit in
# the middle.
set low  [expr {$core_y0 + $pin_keepout}]
set high [expr {$core_y1 - $pin_keepout}]
set ring_in [concat ring_in_valid [port_bits ring_in_data]]
set west [concat \
  [lrange $ring_in 0 16] \
  clk_fast clk_std ring_clk scan_clk rst_n ring_rst_n scan_mode scan_en \
  [lrange $ring_in 17 end] \
  [port_bits scan_in]]
spread_pins $west W $low $high $pin_layer_ew

# ----------------------------------------------------------------------------
# Ring and scan outputs, east
# ----------------------------------------------------------------------------

# The scan outputs come straight from the last partition, so each takes the
# height of its pin. The ring outputs leave registers of the top in the
# east end, above P3's chain pins.
place_at_partition [port_bits scan_out] E $pin_layer_ew

set band_low $core_y0
foreach inst [instances_of cdp_channel] {
  set band_low [expr {max($band_low, [microns [[$inst getBBox] yMax]])}]
}
spread_pins [concat ring_out_valid [port_bits ring_out_data]] E $band_low $core_y1 $pin_layer_ew
