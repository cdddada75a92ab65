# ============================================================================
# macros.tcl : partitions in a row, upright histogram banks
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

# P0 to P3 stand west to east, one channel apart, east of the top region
# and under the north band. The column bus crosses the strip south of them.
set partitions [instances_of cdp_channel]
if {[llength $partitions] != 4} {
  error "found [llength $partitions] partitions, expected 4"
}
set partition_width  [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set partition_y [expr {floor(($core_y1 - $band_height - $partition_height) / 0.048) * 0.048}]
foreach inst $partitions {
  set index [index_in_name [$inst getName] {u_channel(\d+)}]
  set x [on_pitch [expr {$core_x0 + $top_region + $channel_width + $index * ($partition_width + $channel_width)}]]
  place_fixed $inst $x $partition_y R0
  puts [format "partition %d %s at %.3f %.3f" $index [$inst getName] $x $partition_y]
}

# ----------------------------------------------------------------------------
# Histogram SRAMs
# ----------------------------------------------------------------------------

# The banks stand upright in two facing pairs, bank 0 (MY) and bank 1 (R0),
# then bank 2 (MY) and bank 3 (R0), each pair's pins facing the datapath
# column between them. Banks 1 and 2 stand back to back.
set banks [instances_of $hist_master]
if {[llength $banks] != 4} {
  error "found [llength $banks] $hist_master, expected 4"
}
set bank_width  [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set bank_y [expr {$core_y0 + ($core_y1 - $core_y0 - $bank_height) / 2}]

# Each bank starts on the 48 nm grid at or after the edge it follows, so
# bank 2 never overlaps bank 1.
set x [expr {$core_x0 + $ring_strip}]
foreach inst [lsort -command compare_names $banks] {
  set bank [index_in_name [$inst getName] {bank\[?(\d+)}]
  set side [expr {$bank % 2 ? "W" : "E"}]
  set orientation [place_facing $inst [on_pitch $x] $bank_y $side {R0 MY}]
  set box [$inst getBBox]
  puts [format "histogram bank %d %s at %.3f %.3f %s, pins %s" $bank [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] $orientation $side]
  set x [microns [$box xMax]]
  if {$side eq "E"} {
    set x [expr {$x + $hist_column}]
  }
}
