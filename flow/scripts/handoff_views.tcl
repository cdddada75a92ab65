# ============================================================================
# handoff_views.tcl : top-level LEF and one corner's Liberty
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $project flow $level backend.tcl]

set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set out $::env(HANDOFF_OUT)

# One corner per session, as for the partition's views
read_db [stage_db 12_final]
source $platform/liberty_suppressions.tcl
foreach lib [concat [corner_libraries $kit_corner] [dict get $corner_macro_libs $corner]] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Views mode of the top
# ----------------------------------------------------------------------------

# The top has no views mode file, so the views mode is read here as the
# partition's own file reads it: clocks, derates and loads, without case
# analysis, budgets, crossings, uncertainty or a port driver. The model
# then covers every mode, and the chip applies its own budgets.
set ::clock_tree_built   1
set ::sdc_mode           views
set ::sdc_typical_macros {fakeram_256x128}
set ::sdc_port_load      10

set directory [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "$project/constraints"}]
foreach part {cdp_helpers cdp_clocks cdp_modes greiz_cdp_partitions cdp_environment cdp_derates} {
  source [file join $directory $part.tcl]
}

read_spef [file join $build 12_final.spef]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner -cell_name $level [file join $out ${level}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $out $level.lef]
}
puts "views of $level at $corner written to $out"
