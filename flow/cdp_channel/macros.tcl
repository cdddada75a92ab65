# ============================================================================
# macros.tcl : correction banks in the partition
# ============================================================================

# Bank b stands in the b-th quarter of the width, which is lane b's slice at
# four lanes, flush with the north edge of the core. Banks 0 and 1 stand
# back to back on the boundary of the first two quarters, banks 2 and 3 on
# that of the last two, each with its pins facing its own quarter. The
# middle stays free for the packer under the ISP pins.

set banks [instances_of $bank_master]
if {[llength $banks] != $bank_count} {
  error "found [llength $banks] $bank_master, expected $bank_count"
}

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set bank_width  [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set bank_y      [expr {$core_y1 - $bank_height}]

foreach inst $banks {
  set bank [index_in_name [$inst getName] {bank\[?(\d+)}]
  set pair_x [expr {$core_x0 + $core_width * ($bank < 2 ? 0.25 : 0.75)}]
  if {$bank % 2 == 0} {
    set x [expr {floor($pair_x / 0.048) * 0.048 - $bank_width}]
    set side W
  } else {
    set x [expr {ceil($pair_x / 0.048) * 0.048}]
    set side E
  }
  set orientation [place_facing $inst $x $bank_y $side {R0 MY}]
  set box [$inst getBBox]
  puts [format "bank %d %s at %.3f %.3f %s, pins %s" $bank [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] $orientation $side]
}
