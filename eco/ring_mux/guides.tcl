# ============================================================================
# guides.tcl : global route of the block after the ECO
# ============================================================================

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
source [file join [file dirname [info script]] .. .. flow scripts corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

read_db [stage_db $::env(STAGE_FROM)]
apply_routing_layers

set reports [file join $build reports]
file mkdir $reports

# The touched nets are listed for the record before any wire goes.
set touched {}
foreach net [[block] getNets] {
  if {[is_touched $net]} {
    lappend touched [$net getName]
  }
}
puts "nets touched by the ECO: [llength $touched]"
set out [open [file join $reports $::env(STAGE_TO)_touched.txt] w]
puts $out [join [lsort $touched] \n]
close $out

# Every signal wire is taken off and routed again, as in the release's own
# ECO. With the untouched wires kept, the detailed router stopped: its
# checker reads about 200 false markers at its tile edges on the unchanged
# release layout, it rips up kept nets there, and it found no access point
# on one of their pins (DRT-1231). Global routing also counts no kept wire
# as usage, so the guides of nets routed again among kept wires led into
# full channels (1,281 markers after the first pass).
set removed 0
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "signal wires taken off: $removed"

set_global_routing_layer_adjustment [lindex $signal_layers 0]-[lindex $signal_layers end] $layer_adjustment
global_route \
  -congestion_report_file [file join $reports $::env(STAGE_TO)_congestion.rpt] \
  -verbose

save_stage $::env(STAGE_TO)
