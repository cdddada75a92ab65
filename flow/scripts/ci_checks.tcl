# ============================================================================
# ci_checks.tcl : gate on the stitched global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(CI_STAGE)] ? $::env(CI_STAGE) : "8_chains"}]
open_stage $stage

set failures {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# The timer only warns on a name that finds no object, so its messages are
# captured while the constraints are read.
utl::teeStringBegin
read_constraints flow
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {STA-0(3[4-6][0-9]|47[0-9])} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {There (is|are) (\d+) (unconstrained endpoints?|unclocked register)} $line]} {
    lappend failures "timing: $line"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set macros {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    lappend failures [format "macro %s at (%.3f %.3f) (%.3f %.3f) leaves the core" $name $x0 $y0 $x1 $y1]
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 - 1e-6 && $ox0 < $x1 - 1e-6 && $y0 < $oy1 - 1e-6 && $oy0 < $y1 - 1e-6} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend macros [list $name $x0 $y0 $x1 $y1]
}
if {[llength $macros] == 0} {
  lappend failures "no macro found"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set floating 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr floating
      if {$floating <= 20} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
# Cells are not yet legal on the rails at this stage, so the grid itself is
# checked here and the rails' contacts at detailed placement.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "CI FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] placement gate failures on $stage"
}
puts "CI PASS placement gate on $stage: [llength $macros] macros, constraints and supplies clean"
