# ============================================================================
# macros.tcl : partitions in a row, turned SRAMs and east margin
# ============================================================================

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# ----------------------------------------------------------------------------
# East margin
# ----------------------------------------------------------------------------

# P3's tied tap chain inputs and its ring outputs leave its east edge and turn
# north to the band, more wires than a 1 um margin holds. The die therefore
# reaches east_margin past the core, and the tracks are made again to cover
# the wider die.
set die [[block] getDieArea]
[block] setDieArea [odb::new_Rect [$die xMin] [$die yMin] [dbu [expr {$core_x1 + $east_margin}]] [$die yMax]]
foreach grid [[block] getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, east margin %.2f um" \
  [lindex [die_box] 2] [lindex [die_box] 3] $east_margin]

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

# The banks' pins are 24 nm squares. Each bank is moved by less than a pitch
# so that every pin centre lies on an M4 track, which runs along the pin
# edge, and on an M5 track, which leaves it. The banks move east, and away
# from the core edge that they stand on.
proc track_pattern {layer axis} {
  foreach grid [[block] getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq $layer} {
      lassign [$grid getGridPattern$axis 0] origin count step
      return [list $origin $step]
    }
  }
  error "no $layer tracks"
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

lassign [track_pattern M4 Y] m4_origin m4_step
lassign [track_pattern M5 X] m5_origin m5_step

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

  # Pin centres onto the M4 and M5 tracks
  set location [$inst getLocation]
  set pin [pin_center [lindex [signal_pins $inst] 0]]
  set shift_x [expr {($m5_origin - [lindex $pin 0]) % $m5_step}]
  set shift_y [expr {($m4_origin - [lindex $pin 1]) % $m4_step}]
  if {$side eq "S" && $shift_y > 0} {
    set shift_y [expr {$shift_y - $m4_step}]
  }
  place_fixed $inst [microns [expr {[lindex $location 0] + $shift_x}]] \
    [microns [expr {[lindex $location 1] + $shift_y}]] $orientation

  set off_track 0
  foreach iterm [signal_pins $inst] {
    lassign [pin_center $iterm] pin_x pin_y
    if {($pin_x - $m5_origin) % $m5_step || ($pin_y - $m4_origin) % $m4_step} {
      incr off_track
    }
  }
  set box [$inst getBBox]
  puts [format "histogram bank %d %s at %.3f %.3f %s, pins %s, %d of %d pins off the M4 and M5 tracks" \
    $bank [$inst getName] [microns [$box xMin]] [microns [$box yMin]] $orientation $side \
    $off_track [llength [signal_pins $inst]]]
}
