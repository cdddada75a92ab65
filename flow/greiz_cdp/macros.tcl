# ============================================================================
# macros.tcl : partitions in a row and turned histogram SRAMs
# ============================================================================

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Partition origins sit on the 48 nm grid, so their M4 and M5 pins land on
# the top's tracks.
proc on_pitch {um} {
  return [expr {ceil($um / 0.048 - 1e-6) * 0.048}]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# P0 to P3 stand west to east on the south edge of the core, one channel
# apart, under the north band. The top's own region takes the rest of the
# width at the west end.
set partitions [instances_of cdp_channel]
if {[llength $partitions] != 4} {
  error "found [llength $partitions] partitions, expected 4"
}
set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set west_width [expr {$core_x1 - $core_x0 - 4 * ($channel_width + $partition_width)}]
foreach inst $partitions {
  set index [index_in_name [$inst getName] {u_channel(\d+)}]
  set x [on_pitch [expr {$core_x0 + $west_width + $channel_width + $index * ($partition_width + $channel_width)}]]
  set y [on_pitch $core_y0]
  place_fixed $inst $x $y R0
  puts [format "partition %d %s at %.3f %.3f" $index [$inst getName] $x $y]
}

# ----------------------------------------------------------------------------
# Histogram SRAMs
# ----------------------------------------------------------------------------

# The banks lie on their side, 84 um along the strip. Banks 0 and 1 stand on
# the south edge with pins facing north, banks 2 and 3 on the north edge
# with pins facing south, and the histogram datapath fills the band between
# their pin edges.
set banks [instances_of $hist_master]
if {[llength $banks] != 4} {
  error "found [llength $banks] $hist_master, expected 4"
}
set bank_length [microns [[[lindex $banks 0] getMaster] getHeight]]
set bank_depth  [microns [[[lindex $banks 0] getMaster] getWidth]]
foreach inst $banks {
  set bank [index_in_name [$inst getName] {bank\[?(\d+)}]
  set x [expr {$core_x0 + ($bank % 2) * ($bank_length + $hist_gap)}]
  if {$bank < 2} {
    set y [on_pitch $core_y0]
    set side N
  } else {
    set y [expr {$core_y1 - $bank_depth}]
    set side S
  }
  set orientation [place_facing $inst [on_pitch $x] $y $side {R90 MXR90 R270 MYR90}]
  set box [$inst getBBox]
  puts [format "histogram bank %d %s at %.3f %.3f %s, pins %s" $bank [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] $orientation $side]
}
