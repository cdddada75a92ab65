# ============================================================================
# clock_stages.tcl : core clock rise and fall delay per stage
# ============================================================================

set project [file normalize [file join [file dirname [info script]] ..]]
set corner  $::env(STAGE_CORNER)
set mode    [expr {[info exists ::env(STAGE_MODE)] ? $::env(STAGE_MODE) : "fast"}]
set out     $::env(STAGE_OUT)
set copies  {u_channel0 u_channel1 u_channel2 u_channel3}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {$corner ni {SS FF}} {
  fail "unknown corner '$corner'"
}
if {$mode ni {fast standard shift}} {
  fail "unknown mode '$mode'"
}
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------

set ::env(LEVEL) cdp_channel
set ::env(BUILD) $out
source [file join $project flow scripts common.tcl]

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

foreach file [list $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF) $::env(TOP_NETLIST) $::env(TOP_SPEF)] {
  if {![file readable $file]} {
    fail "no file '$file'"
  }
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design greiz_cdp} message]} {
  fail "greiz_cdp does not link: $message"
}
read_spef $::env(TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(PARTITION_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The mode's constraints as flat timing reads them. The partitions' pin file
# is skipped, because a hierarchical pin has no logic value in a flat
# session.
set ::clock_tree_built 1
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "$project/constraints"}]
rename source source_file
proc source {args} {
  if {[file tail [lindex $args end]] eq "greiz_cdp_partitions.tcl"} {
    return
  }
  uplevel 1 [list source_file {*}$args]
}

# A kit clock gate whose SE is held at 1 passes no rising edge in OpenSTA,
# so in shift SE is held at 0 outside the muxes, as flat timing does.
if {$mode eq "shift"} {
  foreach pin [get_pins -hierarchical -quiet -filter "lib_pin_name == SE"] {
    set gate [get_cells -of_objects $pin]
    if {![string match *u_clock_mux/* [get_full_name $gate]] && [llength [get_pins -quiet -of_objects $gate -filter "lib_pin_name == GCLK"]]} {
      set_case_analysis 0 $pin
    }
  }
}

if {[catch {read_sdc [file join $sdc_dir greiz_cdp_$mode.sdc]} message]} {
  fail "greiz_cdp_$mode.sdc: $message"
}
set ::sdc_typical_macros {fakeram7_256x32}
foreach copy $copies {
  current_instance $copy
  foreach file {cdp_modes.tcl cdp_crossings.tcl} {
    if {[catch {uplevel #0 [list source [file join $sdc_dir $file]]} message]} {
      fail "$copy $file: $message"
    }
  }
  current_instance
}
if {[catch {uplevel #0 [list source [file join $sdc_dir cdp_derates.tcl]]} message]} {
  fail "cdp_derates.tcl: $message"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Trial cell swaps
# ----------------------------------------------------------------------------

# STAGE_SWAP lists pairs of an instance pattern and a kit cell, each applied
# at every matching instance of the top and the partitions.
set swaps [expr {[info exists ::env(STAGE_SWAP)] ? $::env(STAGE_SWAP) : ""}]
foreach {pattern cell} $swaps {
  set matched [get_cells -quiet -hierarchical $pattern]
  if {![llength $matched]} {
    fail "swap: no instance matches '$pattern'"
  }
  foreach inst $matched {
    puts "swap [get_full_name $inst] [get_property $inst ref_name] -> $cell"
    replace_cell $inst [get_lib_cells */$cell]
  }
}

# ----------------------------------------------------------------------------
# Slack, insertion and skew with the derates
# ----------------------------------------------------------------------------

set flat_level greiz_cdp
set summary [open [file join $out clocks_${mode}_$corner.txt] w]
set line [format "%s %s setup wns %.2f hold wns %.2f" $mode $corner [worst_slack -max] [worst_slack -min]]
puts $summary $line
puts $line
source_file [file join $project scripts clock_insertion.tcl]
close $summary

# The phase at a mux output rests on nominal delays, so the OCV derates
# are removed for the stage table.
unset_timing_derate

# ----------------------------------------------------------------------------
# Stages from the port to each mux output
# ----------------------------------------------------------------------------

# The clock input of each cell on the path: A of a buffer, CLK of a clock
# gate, and the OR3 input of the mode's clock.
set clock_name [dict get {fast clk_fast standard clk_std shift scan_clk} $mode]
set combine_input [dict get {fast A standard B shift C} $mode]

proc clock_input {inst} {
  global combine_input
  set names {A CLK}
  if {[string match OR3* [get_property $inst ref_name]]} {
    set names $combine_input
  }
  foreach name $names {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $pin]} {
      return $pin
    }
  }
  return {}
}

# The wire edge into an input pin comes from its driver, across the
# partition boundary too. The walk ends at the clock port.
proc driver_of {pin} {
  foreach edge [get_timing_edges -to $pin] {
    set from [get_property $edge from_pin]
    if {[string first / [get_full_name $from]] < 0} {
      return {}
    }
    return $from
  }
  fail "no driver of [get_full_name $pin]"
}

proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no $edge arrival at [get_full_name $pin]"
  }
  return $value
}

proc slew {pin edge} {
  return [get_property $pin slew_max_$edge]
}

# Stage groups of the summary
proc group_of {inst} {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[string match ICG* $cell]} {
    return "clock gate"
  }
  if {[string match OR3* $cell]} {
    return "OR3"
  }
  if {[string match *port_buffer $name]} {
    return "port buffer"
  }
  if {[string match trunk_*_tap_* $name] || [string match trunk_*_pad_* $name]} {
    return "tap and pad buffers"
  }
  if {[string match trunk_* $name]} {
    return "trunk buffers"
  }
  return "other"
}

set half [expr {[get_property [get_clocks $clock_name] period] / 2.0}]
set table [open [file join $out stages_${mode}_$corner.txt] w]
set line [format "%-8s %-44s %-24s %8s %8s %8s %8s %8s" level stage cell rise fall "fall-rise" "slew r" "slew f"]
puts $line
puts $table $line

set outputs [list top u_clock_mux/u_combine/Y]
foreach copy $copies {
  lappend outputs [string map {u_channel p} $copy] $copy/u_clock_mux/u_combine/Y
}

set groups {}
foreach {level name} $outputs {
  set pin [get_pins $name]
  set stages {}
  while {[llength $pin]} {
    set inst [get_cells -of_objects $pin]
    set input [clock_input $inst]
    if {![llength $input]} {
      fail "no clock input on [get_full_name $inst]"
    }
    set stages [linsert $stages 0 [list $inst $input $pin]]
    set pin [driver_of $input]
    if {![llength $pin]} {
      break
    }
  }

  # The first stage counts from the port's ideal edges.
  set previous_rise 0.0
  set previous_fall $half
  foreach stage $stages {
    lassign $stage inst input output
    set rise [expr {[arrival $output rise] - $previous_rise}]
    set fall [expr {[arrival $output fall] - $previous_fall}]
    set previous_rise [arrival $output rise]
    set previous_fall [arrival $output fall]
    dict lappend groups [list $level [group_of $inst]] [list $rise $fall]
    set line [format "%-8s %-44s %-24s %8.1f %8.1f %8.1f %8.1f %8.1f" $level [get_full_name $inst] \
      [get_property $inst ref_name] $rise $fall [expr {$fall - $rise}] [slew $output rise] [slew $output fall]]
    puts $line
    puts $table $line
  }
  set rise $previous_rise
  set fall [expr {$previous_fall - $half}]
  set line [format "%-8s %-44s %-24s %8.1f %8.1f %8.1f  low phase %.1f" $level total "" $rise $fall \
    [expr {$fall - $rise}] [expr {$half - ($fall - $rise)}]]
  puts $line
  puts $table $line
}
close $table

# ----------------------------------------------------------------------------
# Summary by stage group
# ----------------------------------------------------------------------------

set summary [open [file join $out groups_${mode}_$corner.txt] w]
set levels {top p0 p1 p2 p3}
set line [format "%-20s %s" group [join [lmap level $levels {format "%15s" $level}] ""]]
puts $line
puts $summary $line
foreach group {"trunk buffers" "tap and pad buffers" "port buffer" "clock gate" "OR3" "other"} {
  set cells {}
  foreach level $levels {
    if {![dict exists $groups [list $level $group]]} {
      lappend cells [format "%15s" -]
      continue
    }
    set rise 0.0
    set fall 0.0
    foreach entry [dict get $groups [list $level $group]] {
      set rise [expr {$rise + [lindex $entry 0]}]
      set fall [expr {$fall + [lindex $entry 1]}]
    }
    lappend cells [format "%15s" [format "%.1f / %.1f" $rise $fall]]
  }
  set line [format "%-20s %s" $group [join $cells ""]]
  puts $line
  puts $summary $line
}
close $summary
puts "DONE stages $mode $corner"
