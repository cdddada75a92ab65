# ============================================================================
# views.tcl : partition LEF and one corner's Liberty
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $project flow $level backend.tcl]

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set stage  [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "12_final"}]
set kit_corner [dict get {slow SS typical TT fast FF} $corner]

# One corner per session. With several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses at the top.
read_db [stage_db $stage]
source $platform/liberty_suppressions.tcl
foreach lib [concat [corner_libraries $kit_corner] [dict get $corner_macro_libs $corner]] {
  read_liberty $lib
}
read_parasitics_model

# The views mode holds no case analysis, budgets or driver, so the arcs
# cover every mode and carry no port driver's delay. After the tree the
# arcs include the propagated clock latency.
if {$stage ne "9_place"} {
  set ::clock_tree_built 1
}
read_constraints views

set spef [file join $build [string map {.odb .spef} [file tail [stage_db $stage]]]]
if {[file exists $spef] && $stage eq "12_final"} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set views [file join $build views]
file mkdir $views
write_timing_model -library_name cdp_channel_$corner -cell_name cdp_channel [file join $views cdp_channel_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views cdp_channel.lef]
}
puts "views of $stage at $corner written to $views"
