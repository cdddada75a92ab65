# ============================================================================
# swap.tcl : glitch-free ring scan mux in place of the AO22
# ============================================================================

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
source [file join [file dirname [info script]] .. .. flow scripts corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join $build ring_mux_cells.tcl]

open_corners [file join $::env(RELEASE_BUILD) 12_final]

# ----------------------------------------------------------------------------
# Release mux by query
# ----------------------------------------------------------------------------

set mux [[block] findInst u_clock_mux/u_ring_mux]
if {$mux eq "NULL" || ![string match AO22* [[$mux getMaster] getName]]} {
  error "u_clock_mux/u_ring_mux is no AO22 cell"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port that a net carries through buffers, or nothing
proc port_behind {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set database_nets [dict create ring_core_clk [[$mux findITerm Y] getNet]]
set inverter NULL
foreach pin {A1 A2 B1 B2} {
  set net [[$mux findITerm $pin] getNet]
  set port [port_behind $net]
  if {$port in {ring_clk scan_clk scan_mode}} {
    dict set database_nets $port $net
  } else {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]] &&
        [port_behind [[[$driver getInst] findITerm A] getNet]] eq "scan_mode"} {
      set inverter [$driver getInst]
    }
  }
}
foreach port {ring_clk scan_clk scan_mode} {
  if {![dict exists $database_nets $port]} {
    error "no pin of [$mux getName] carries $port"
  }
}
if {$inverter eq "NULL"} {
  error "no scan_mode inverter drives [$mux getName]"
}

proc center_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [center_of $mux] mux_x mux_y

# ring_rst_n reaches the level through port and repair buffers. The new
# mux takes the net of that tree, behind the port buffer, that passes
# nearest to it.
proc buffer_tree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets {*}[buffer_tree [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

set nearest 1e12
set reset_nets [buffer_tree [[[block] findBTerm ring_rst_n] getNet]]
if {[llength $reset_nets] > 1} {
  set reset_nets [lrange $reset_nets 1 end]
}
foreach net $reset_nets {
  foreach iterm [$net getITerms] {
    lassign [center_of $iterm] x y
    set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      dict set database_nets ring_rst_n $net
    }
  }
}
dict for {port net} $database_nets {
  puts [format "%-14s %s" $port [$net getName]]
}

# ----------------------------------------------------------------------------
# Clock loads before the swap
# ----------------------------------------------------------------------------

# The new mux hangs four clock pins on each clock net where the AO22 had
# one, which slows the other loads of the net, the core mux among them.
# Their arrival is read on a probe clock before and after the swap, and
# the net's driver is sized up until they arrive as before.
proc probe_arrivals {nets} {
  create_clock -name eco_probe -period 10000 [get_ports {ring_clk scan_clk}]
  set_propagated_clock [get_clocks eco_probe]
  set_wire_rc -clock -layer $::clock_wire_layer
  estimate_parasitics -placement
  set arrivals {}
  foreach net $nets {
    set latest {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [string match u_clock_mux/u_ring_mux* [$inst getName]]} {
        continue
      }
      set pin [iterm_name $iterm]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set pin [$inst getName]/GCLK
      }
      lappend latest [get_property [get_pins $pin] arrival_max_rise]
    }
    if {[llength $latest]} {
      dict set arrivals [$net getName] [tcl::mathfunc::max {*}$latest]
    }
  }
  delete_clock [get_clocks eco_probe]
  return $arrivals
}

set clock_nets [list [dict get $database_nets ring_clk] [dict get $database_nets scan_clk]]
set arrivals_before [probe_arrivals $clock_nets]

# ----------------------------------------------------------------------------
# Removal
# ----------------------------------------------------------------------------

# The flow keeps repair off the AO22 with a dont_touch, which is cleared
# for its removal.
set removed [list [$mux getName]]
$mux setDoNotTouch 0
foreach iterm [$mux getITerms] {
  mark_touched [$iterm getNet]
}
odb::dbInst_destroy $mux

# The inverter stays where scan_mode_n has other loads.
set inverted [[$inverter findITerm Y] getNet]
if {[llength [$inverted getITerms]] == 1} {
  mark_touched [[$inverter findITerm A] getNet]
  lappend removed [$inverter getName]
  $inverter setDoNotTouch 0
  odb::dbInst_destroy $inverter
  odb::dbNet_destroy $inverted
} else {
  puts "[$inverter getName] kept for [expr {[llength [$inverted getITerms]] - 1}] other loads"
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

set added {}
foreach cell $ring_mux_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  set inst [odb::dbInst_create [block] $master $name]
  mark_new $inst
  foreach {pin net_name} $pins {
    if {[dict exists $ring_mux_boundary $net_name]} {
      set net [dict get $database_nets [dict get $ring_mux_boundary $net_name]]
    } else {
      set net [[block] findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $net_name]
      }
    }
    [$inst findITerm $pin] connect $net
    mark_touched $net
  }
  lappend added $inst
}

# ----------------------------------------------------------------------------
# Placement beside the old mux
# ----------------------------------------------------------------------------

# Each new cell takes the free stretch of a row nearest to where the AO22
# stood. Fillers count as free, and only those under a new cell go.
proc open_window {center_x center_y skip} {
  global rows blocked fillers window
  set window_x [dbu 20.0]
  set window_y [dbu 10.0]
  set window [list $center_x $center_y $window_x]
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $center_y) < $window_y &&
        [$box xMax] > $center_x - $window_x && [$box xMin] < $center_x + $window_x} {
      lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
  }
  set row_heights [lsort -unique -integer [lmap row $rows {lindex $row 0}]]
  set blocked {}
  set fillers {}
  foreach inst [[block] getInsts] {
    if {$inst in $skip} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $center_x - $window_x || [$box xMin] > $center_x + $window_x ||
        [$box yMax] < $center_y - $window_y || [$box yMin] > $center_y + $window_y} {
      continue
    }
    set filler [regexp {^FILLER} [[$inst getMaster] getName]]
    foreach row_y $row_heights {
      if {[$box yMin] <= $row_y && [$box yMax] > $row_y} {
        if {$filler} {
          dict lappend fillers $row_y [list [$box xMin] [$box xMax] $inst]
        } else {
          dict lappend blocked $row_y [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
}

proc free_spot {width} {
  global rows blocked window
  lassign $window center_x center_y window_x
  set best {}
  set best_cost 1e12
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 orient site
    set edges [lsort -integer -index 0 [expr {[dict exists $blocked $row_y] ? [dict get $blocked $row_y] : {}}]]
    set start [expr {max($row_x0, $center_x - $window_x)}]
    set end [expr {min($row_x1, $center_x + $window_x)}]
    foreach edge [concat $edges [list [list $end $end]]] {
      lassign $edge x0 x1
      set x0 [expr {min($x0, $end)}]
      if {$x0 - $start >= $width} {
        set x [expr {min(max($center_x - $width / 2, $start), $x0 - $width)}]
        set x [expr {$row_x0 + int(ceil(double($x - $row_x0) / $site)) * $site}]
        if {$x + $width <= $x0} {
          set cost [expr {abs($x + $width / 2 - $center_x) + abs($row_y - $center_y)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x $row_y $orient]
          }
        }
      }
      set start [expr {max($start, $x1)}]
    }
  }
  if {![llength $best]} {
    error "no free stretch within 20 um of [microns $center_x], [microns $center_y]"
  }
  return $best
}

set fillers_removed 0
proc place_beside {inst} {
  global blocked fillers fillers_removed
  set width [[$inst getMaster] getWidth]
  lassign [free_spot $width] x y orient
  dict lappend blocked $y [list $x [expr {$x + $width}]]
  set kept {}
  if {[dict exists $fillers $y]} {
    foreach filler [dict get $fillers $y] {
      lassign $filler x0 x1 filler_inst
      if {$x0 < $x + $width && $x1 > $x} {
        odb::dbInst_destroy $filler_inst
        incr fillers_removed
      } else {
        lappend kept $filler
      }
    }
    dict set fillers $y $kept
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

open_window $mux_x $mux_y $added
foreach inst [lsort -command {apply {{a b} {
  expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $added] {
  place_beside $inst
}
global_connect

# ----------------------------------------------------------------------------
# Clock net drivers
# ----------------------------------------------------------------------------

proc drive_of {master_name} {
  regexp {^BUFx(\d+)} $master_name -> drive
  return $drive
}

set resized {}
set arrivals_after [probe_arrivals $clock_nets]
dict for {name before} $arrivals_before {
  set after [dict get $arrivals_after $name]
  puts [format "%s: other loads at %.1f ps before the swap, %.1f ps after" $name $before $after]
  if {$after - $before <= 0.5} {
    continue
  }
  set driver [[driver_of [[block] findNet $name]] getInst]
  set old [[$driver getMaster] getName]
  if {![regexp {^BUFx\d+f?_ASAP7_75t_(\w+)$} $old -> vt]} {
    error "driver [$driver getName] of $name is $old, no buffer to size"
  }
  set candidates {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set candidate [$master getName]
      if {[regexp "^BUFx\\d+f?_ASAP7_75t_$vt\$" $candidate] && [drive_of $candidate] > [drive_of $old]} {
        lappend candidates [list [drive_of $candidate] $candidate]
      }
    }
  }
  set best {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    $driver swapMaster [[ord::get_db] findMaster [lindex $candidate 1]]
    set trial [dict get [probe_arrivals $clock_nets] $name]
    puts [format "  %s as %s: %.1f ps" [$driver getName] [lindex $candidate 1] $trial]
    if {![llength $best] || $trial < [lindex $best 1]} {
      set best [list [lindex $candidate 1] $trial]
    }
    if {$trial <= $before + 0.5} {
      break
    }
  }
  $driver swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  foreach iterm [$driver getITerms] {
    mark_touched [$iterm getNet]
  }
  lassign [center_of $driver] x y
  open_window $x $y [list $driver]
  place_beside $driver
  lappend resized "[$driver getName] $old to [lindex $best 0]"
}
puts "clock drivers resized: [expr {[llength $resized] ? [join $resized {, }] : {none}}]"

puts "removed: [join $removed {, }]"
puts "added: [llength $added] cells below u_clock_mux/u_ring_mux"
puts "fillers removed under new cells: $fillers_removed"

source [file join [file dirname [info script]] resize.tcl]

# ----------------------------------------------------------------------------
# Ring tree latency
# ----------------------------------------------------------------------------

# The ring tree's mean arrival in shift is brought back to the core tree's
# by removing or resizing the delay buffers at the mux output. Arrivals are
# read at the slow corner on placement parasitics, with the tree stage's
# clock wire.
set ::clock_tree_built 1
read_constraints shift
set_wire_rc -clock -layer $clock_wire_layer

# A clock gate whose SE is held at 1 passes no edge in the timer, so
# scan_en is released to reach the registers behind the gates.
unset_case_analysis [get_ports scan_en]

proc tree_gap {} {
  estimate_parasitics -placement
  lassign [tree_means] core ring
  return [list [expr {$ring - $core}] $core $ring]
}

lassign [tree_gap] gap core ring
puts [format "shift, after the swap: core tree mean %.1f ps, ring tree mean %.1f ps, difference %+.1f ps" $core $ring $gap]

proc delay_buffers_now {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[regexp {^ring_delay_\d+$} [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

# A buffer is taken out of the tree for a trial by moving its loads onto
# its input net, which keeps both nets and their wires for the way back.
proc bypass {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  return [list $input $output $loads]
}

proc restore {buffer trace} {
  lassign $trace input output loads
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}

set changes {}
while {abs($gap) > $ring_tolerance} {
  set trials {}
  foreach buffer [delay_buffers_now] {
    set trace [bypass $buffer]
    lappend trials [list remove $buffer {} [lindex [tree_gap] 0]]
    restore $buffer $trace
    set master [$buffer getMaster]
    foreach other $delay_buffers {
      if {$other ne [$master getName]} {
        $buffer swapMaster [[ord::get_db] findMaster $other]
        lappend trials [list resize $buffer $other [lindex [tree_gap] 0]]
        $buffer swapMaster $master
      }
    }
  }
  set best [lindex [lsort -command {apply {{a b} {
    expr {abs($a) < abs($b) ? -1 : (abs($a) > abs($b) ? 1 : 0)}}}} -index 3 $trials] 0]
  if {![llength $best] || abs([lindex $best 3]) >= abs($gap)} {
    break
  }
  lassign $best action buffer master trial_gap
  set name [$buffer getName]
  if {$action eq "remove"} {
    lassign [bypass $buffer] input output
    mark_touched $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    lappend changes "$name removed"
  } else {
    set old [[$buffer getMaster] getName]
    set old_width [[$buffer getMaster] getWidth]
    $buffer swapMaster [[ord::get_db] findMaster $master]
    foreach iterm [$buffer getITerms] {
      mark_touched [$iterm getNet]
    }
    if {[[$buffer getMaster] getWidth] > $old_width} {
      lassign [center_of $buffer] x y
      open_window $x $y [list $buffer]
      place_beside $buffer
    }
    lappend changes "$name $old to $master"
  }
  lassign [tree_gap] gap core ring
  puts [format "%s: core tree mean %.1f ps, ring tree mean %.1f ps, difference %+.1f ps" \
    [lindex $changes end] $core $ring $gap]
}
puts "delay buffer changes: [expr {[llength $changes] ? [join $changes {, }] : {none}}]"
puts [format "shift, after the delay buffers: core tree mean %.1f ps, ring tree mean %.1f ps, difference %+.1f ps" $core $ring $gap]
if {abs($gap) > $ring_tolerance} {
  error [format "ring tree mean %+.1f ps off the core tree's, more than %.1f ps" $gap $ring_tolerance]
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

legalize
set touched 0
foreach net [[block] getNets] {
  if {[is_touched $net]} {
    incr touched
  }
}
puts "nets touched: $touched"
save_stage $::env(STAGE_TO)
