# ============================================================================
# sram_enables.tcl : timing at each SRAM's enable, clock and pins, one mode
# ============================================================================

# Reads a level's database at one corner alone, with its extracted
# parasitics or, before routing, the placement estimate, and the mode's
# constraints. For every SRAM macro it prints the setup slack at ce_in, the
# clock arrival at its clock pin, the worst setup slack from the macro's
# read data, the worst hold slack at its inputs and, where the ECO has put
# a clock gate in front of the macro, the setup and hold slack at the
# gate's enable.
#   ENABLES_DB      database path
#   ENABLES_SPEF    its parasitics (the placement estimate without them)
#   ENABLES_CORNER  SS (default) or FF
#   ECO_MODE        mode (fast by default)
#   ENABLES_OUT     report file

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
source [file join $project flow $level backend.tcl]

set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "fast"}]
set corner [expr {[info exists ::env(ENABLES_CORNER)] ? $::env(ENABLES_CORNER) : "SS"}]
# In a database with hierarchy, the cells that a stage added after
# synthesis (the tree, the repairs, the ECOs) stand in their parent's module
# under a name that holds the rest of their path, such as
# u_correct/u_bank0/u_gate/u_cell in the module of u_correct/u_bank0.
# read_spef looks each name up through the module instances, finds neither
# such a cell nor its pins (STA-1648, STA-1650), and leaves its nets without
# parasitics. In this session, never saved, each such cell is moved into
# module instances named as the rest of its path.
read_db $::env(ENABLES_DB)
proc module_path {module} {
  set inst [$module getModInst]
  return [expr {$inst eq "NULL" ? "" : [$inst getHierarchicalName]}]
}
set moved_cells 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set module [$inst getModule]
  set prefix [module_path $module]
  if {$prefix ne "" && ![string match $prefix/* $name]} {
    continue
  }
  set parts [split [expr {$prefix eq "" ? $name : [string range $name [string length $prefix/] end]}] /]
  if {[llength $parts] < 2} {
    continue
  }
  foreach part [lrange $parts 0 end-1] {
    set child [$module findModInst $part]
    if {$child eq "NULL"} {
      set master [odb::dbModule_create [block] "eco_path_[string map {/ _} [module_path $module]]_$part"]
      set child [odb::dbModInst_create $module $master $part]
    }
    set module [$child getMaster]
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $module addInst $inst
  $inst setDoNotTouch $kept
  incr moved_cells
}
puts "cells moved into the module instances of their path: $moved_cells"
source $platform/liberty_suppressions.tcl
foreach lib [concat [corner_libraries $corner] [dict get $corner_macro_libs [dict get {SS slow FF fast} $corner]]] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_constraints $mode
if {[info exists ::env(ENABLES_SPEF)]} {
  read_spef $::env(ENABLES_SPEF)
  set parasitics [file tail $::env(ENABLES_SPEF)]
} else {
  read_parasitics_model
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Slack in ps and start point of the worst setup path to a pin, taken at
# once, since a later timing query frees the path objects
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "-"
  }
  return [format "%+.1f" [expr {[[lindex $paths 0] slack] * 1e12}]]
}

proc worst_to {pin {delay max}} {
  set paths [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no timed path ends at [get_full_name $pin]"
  }
  set path [lindex $paths 0]
  return [list [expr {[$path slack] * 1e12}] [get_full_name [get_property $path startpoint]]]
}

set lines {}
lappend lines "[file tail $::env(ENABLES_DB)], $level, mode $mode, $corner, $parasitics"
lappend lines [format "%-36s %8s %8s %8s %8s %8s %8s %-22s %8s" macro "ce_in" "clk_arr" "rd_setup" "in_hold" \
  "gate_su" "gate_ho" "gate cell" "gate_clk"]
set count 0
foreach inst [lsort -command compare_names [[block] getInsts]] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master]} {
    continue
  }
  incr count
  set name [$inst getName]
  set ce_path [worst_to [get_pins $name/ce_in]]
  # Arrivals are in the constraints' unit (ps), slacks in seconds
  set clock_arrival [get_property [get_pins $name/clk] arrival_max_rise]

  # The cell that drives the macro's clock pin: the leaf buffer before the
  # ECO, the clock gate after it
  set driver_net [[$inst findITerm clk] getNet]
  set driver "-"
  set gate_slack "-"
  set gate_hold "-"
  set gate_arrival "-"
  set read_setup [worst_slack -path_delay max -from [get_pins $name/rd_out*]]
  set inputs {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set input_hold [worst_slack -path_delay min -to $inputs]
  foreach iterm [$driver_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set cell [$iterm getInst]
      set driver "[$cell getName] ([string map {_ASAP7_75t {}} [[$cell getMaster] getName]])"
      if {[string match ICG* [[$cell getMaster] getName]]} {
        set gate_slack [format "%+.1f" [lindex [worst_to [get_pins [$cell getName]/ENA]] 0]]
        set gate_hold [format "%+.1f" [lindex [worst_to [get_pins [$cell getName]/ENA] min] 0]]
        set gate_arrival [format "%.1f" [get_property [get_pins [$cell getName]/CLK] arrival_max_rise]]
      }
    }
  }
  lappend lines [format "%-36s %+8.1f %8.1f %8s %8s %8s %8s %-22s %8s" $name [lindex $ce_path 0] \
    $clock_arrival $read_setup $input_hold $gate_slack $gate_hold [lindex $driver 1] $gate_arrival]
  lappend lines "    clock driver [lindex $driver 0], ce_in from [lindex $ce_path 1]"
}
if {$count == 0} {
  error "no SRAM macro in [file tail $::env(ENABLES_DB)]"
}

set out [open $::env(ENABLES_OUT) w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
