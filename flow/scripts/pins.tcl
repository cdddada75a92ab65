# ============================================================================
# pins.tcl : pin placement by interface and edge
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 3_macros

# Pins snap to tracks by a few nm, which the tool reports for each.
suppress_message PPL 70

source [file join $project flow $level pins.tcl]

# Every port must have been placed by the level's own list.
set unplaced {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

save_stage 4_pins
