# ============================================================================
# repair.tcl : hold and slew repair of the touched nets in one mode
# ============================================================================

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
source [file join [file dirname [info script]] .. .. flow scripts corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
set mode $::env(ECO_MODE)
open_corners $::env(STAGE_FROM)
apply_dont_use
read_constraints $mode

# The touched nets have no wires yet, so every net is timed on the
# placement estimate, with the tree stage's clock wire.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Registers behind the clock gates are timed in shift too (SE held at 1
# passes no edge in the timer).
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
report_corners "ring mux ECO $mode, before"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set start_cells [dict create]
foreach inst [[block] getInsts] {
  dict set start_cells [$inst getName] 1
}

if {![info exists eco_hold_margin]} {
  set eco_hold_margin 6.0
}
hold_untouched 1
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $eco_hold_margin
hold_untouched 0

set added {}
foreach inst [[block] getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    mark_new $inst
    lappend added "[$inst getName] [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      mark_touched [$iterm getNet]
    }
  }
}
puts "cells added in $mode: [expr {[llength $added] ? [join $added {, }] : {none}}]"

legalize
estimate_parasitics -placement
report_corners "ring mux ECO $mode, after"
save_stage $::env(STAGE_TO)
