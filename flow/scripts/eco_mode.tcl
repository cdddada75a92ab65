# ============================================================================
# eco_mode.tcl : timing repair of one sign-off mode
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
set mode $::env(ECO_MODE)
open_corners $::env(STAGE_FROM)
apply_dont_use

# Every mode is timed on the parasitics extracted from the routed block,
# so the nets of cells that an earlier mode added are timed without wires.
set spef [file join $build 11_route.spef]
if {$::env(STAGE_FROM) eq "11_route"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_constraints $mode

# Shift holds scan_en at 1, and a clock gate whose SE is held at 1 passes no
# edge in the timer, so the registers behind the gates were left untimed
# (8 hold misses at FF in sign-off, run T14). Where the level asks, scan_en
# is released for the repair, as in the flow's own mode.
if {$mode eq "shift" && [info exists eco_free_scan_en]} {
  unset_case_analysis [get_ports scan_en]
}
report_corners "ECO $mode, before"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only endpoints under the margins are touched. Hold inside a block reads
# a few ps worse in flat timing than alone, so hold keeps 6 ps unless the
# level asks for more. The resizer's moves on a database with routing
# guides need the incremental global router open, or it stops in
# addDirtyNet. Buffer removal is left out, since its slew estimate stops on
# extracted nets (stitchTrees).

# Nets that placement kept from repair between the port buffers and the
# partitions' column pins are released where the level allows hold
# buffers on them.
if {[info exists eco_hold_pins]} {
  set released 0
  foreach inst [instances_of cdp_channel] {
    foreach iterm [$inst getITerms] {
      if {[string match $eco_hold_pins [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        incr released
      }
    }
  }
  puts "nets released for hold repair: $released"
}

global_route -start_incremental
if {[info exists eco_design_margin]} {
  repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
}
repair_timing -setup -setup_margin 5.0 -repair_tns 100 -skip_buffer_removal
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 6.0
}
repair_timing -hold  -hold_margin  $eco_hold_margin
detailed_placement
check_placement
global_route -end_incremental
report_corners "ECO $mode, after"

set reports [file join $build reports]
report_checks -scenes slow -path_delay max -slack_max 0 -group_path_count 20 -format end > [file join $reports $::env(STAGE_TO)_setup.rpt]
report_checks -scenes fast -path_delay min -slack_max 0 -group_path_count 20 -format end > [file join $reports $::env(STAGE_TO)_hold.rpt]
save_stage $::env(STAGE_TO)
