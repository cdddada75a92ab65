# ============================================================================
# swap.tcl : each SRAM's leaf clock buffer replaced by its clock gate
# ============================================================================

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
source [file join [file dirname [info script]] .. .. flow scripts corners.tcl]
source [file join [file dirname [info script]] .. ring_mux eco_common.tcl]
source [file join $build power_gates.tcl]

open_corners [file join $::env(RELEASE_BUILD) 12_final]

# The release 1.1 database still carries the ring mux ECO's marks on its
# new cells and touched nets. They are cleared, so that this ECO locks,
# repairs and counts only its own.
set cleared 0
foreach object [concat [[block] getInsts] [[block] getNets]] {
  foreach mark {eco_new eco_touched} {
    set property [odb::dbIntProperty_find $object $mark]
    if {$property ne "NULL"} {
      odb::dbProperty_destroy $property
      incr cleared
    }
  }
}
puts "marks of the earlier ECO cleared: $cleared"

# Arrivals are compared at SS in fast mode, before and after the swap, on
# the placement estimate with the tree stage's clock wire. The release's
# own extracted figures are in reports/sram_enables_release.rpt.
set ::clock_tree_built 1
read_constraints fast
set_wire_rc -clock -layer $clock_wire_layer

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock arrival at a macro's clock pin, and the latest arrival among the
# other sinks of the net that feeds its leaf cell, in ps
proc macro_arrival {macro} {
  estimate_parasitics -placement
  return [get_property [get_pins $macro/clk] arrival_max_rise]
}

proc neighbour_arrivals {net skip} {
  set latest {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [$inst getName] eq $skip} {
      continue
    }
    set pin [iterm_name $iterm]
    lappend latest [get_property [get_pins $pin] arrival_max_rise]
  }
  return [expr {[llength $latest] ? [tcl::mathfunc::max {*}$latest] : 0.0}]
}

# ----------------------------------------------------------------------------
# Leaf buffers and the nets of the gates
# ----------------------------------------------------------------------------

# scan_en reaches the level through port and repair buffers. Each gate
# takes the net of that tree that passes nearest to it.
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
set scan_en_nets [buffer_tree [[[block] findBTerm scan_en] getNet]]

proc nearest_net {nets x y} {
  set nearest 1e12
  set found NULL
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [center_of $iterm] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set found $net
      }
    }
  }
  return $found
}

set plan {}
foreach gate $power_gates {
  lassign $gate gate_name gate_master macro_name
  set macro [[block] findInst $macro_name]
  if {$macro eq "NULL"} {
    error "macro $macro_name of $gate_name is not in the release database"
  }
  set clock_net [[$macro findITerm clk] getNet]
  set driver [driver_of $clock_net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "$macro_name/clk is not driven by a leaf buffer"
  }
  if {[llength [$clock_net getITerms]] != 2} {
    error "the leaf buffer [[$driver getInst] getName] drives more than $macro_name/clk"
  }
  set buffer [$driver getInst]
  lassign [center_of $buffer] x y
  dict set plan $gate_name [dict create macro $macro buffer $buffer \
    input [[$buffer findITerm A] getNet] output $clock_net \
    enable [[$macro findITerm ce_in] getNet] test [nearest_net $scan_en_nets $x $y] \
    x $x y $y orient [$buffer getOrient] before [macro_arrival $macro_name]]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The fillers go, so that a gate, which is wider than its buffer, finds
# room; the finish stage fills the rows again.
set fillers 0
foreach inst [[block] getInsts] {
  if {[regexp {^FILLER} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "fillers removed: $fillers"

# The gate takes the size of the ICGx5 class that keeps the macro's
# arrival nearest to release 1.1's. The DC gates (ICGx5p33DC and up) match
# the arrival more closely on a lone leaf, but the detailed placer of this
# flow does not legalize them (DPL-0036 in the partition), each loads the
# shared leaf net with 5.9 fF against the ICGx5's 2.2 fF, and their enable
# setup is about 30 ps longer.
set candidates {ICGx3 ICGx4 ICGx5}

set removed {}
set added {}
dict for {gate_name item} $plan {
  dict with item {}
  set buffer_name [$buffer getName]
  set buffer_master [[$buffer getMaster] getName]
  regexp {_ASAP7_75t_(\w+)$} $buffer_master -> vt
  set neighbours_before [neighbour_arrivals $input $buffer_name]

  lappend removed "$buffer_name ($buffer_master)"
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer
  foreach net [list $input $output $enable $test] {
    mark_touched $net
  }

  set gate [odb::dbInst_create [block] [[ord::get_db] findMaster ${gate_master}] $gate_name 0 [$macro getModule]]
  mark_new $gate
  [$gate findITerm CLK] connect $input
  [$gate findITerm GCLK] connect $output
  [$gate findITerm ENA] connect $enable
  [$gate findITerm SE] connect $test
  set height [[$gate getMaster] getHeight]

  # Each size is tried centred on the removed buffer, overlaps allowed, and
  # the one that keeps the macro's arrival nearest to release 1.1's is kept.
  set best {}
  foreach stem $candidates {
    $gate swapMaster [[ord::get_db] findMaster ${stem}_ASAP7_75t_$vt]
    set width [[$gate getMaster] getWidth]
    $gate setOrient $orient
    $gate setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $gate setPlacementStatus PLACED
    set after [macro_arrival [$macro getName]]
    puts [format "  %s as %s: %s/clk at %.1f ps, %.1f ps with %s" $gate_name ${stem}_ASAP7_75t_$vt \
      [$macro getName] $after $before $buffer_master]
    if {![llength $best] || abs($after - $before) < abs([lindex $best 1] - $before)} {
      set best [list ${stem}_ASAP7_75t_$vt $after]
    }
  }
  $gate swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  set width [[$gate getMaster] getWidth]
  $gate setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]

  # The macro's own input and output nets are not touched. Their hold and
  # setup move with the macro's clock by a few ps, against at least +14 ps
  # of input hold at FF and +168 ps of read setup at SS in release 1.1, and
  # the placement estimate, which reads the gate's output net far slower
  # than extraction, would have the repair buffer them for nothing (at the
  # top it failed on them, RSZ-3009).
  set after [macro_arrival [$macro getName]]
  set neighbours_after [neighbour_arrivals $input $gate_name]
  lappend added [format "%s %s in place of %s: %s/clk %.1f ps (%+.1f), other loads of %s %+.1f ps" \
    $gate_name [lindex $best 0] $buffer_name [$macro getName] $after [expr {$after - $before}] \
    [$input getName] [expr {$neighbours_after - $neighbours_before}]]
}

# ----------------------------------------------------------------------------
# Legalizing beside the buffers' places
# ----------------------------------------------------------------------------

# The rows beside the macros are packed, and with every start cell locked
# the legalizer moved the gates 8 to 14 um, for 10 to 12 ps more insertion.
# The cells within 3 um of each gate are therefore left free, so the
# legalizer makes room at the buffer's place. Each one that moves is named.
set window [dbu 3.0]
set free {}
foreach inst [[block] getInsts] {
  if {[is_new $inst] || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [center_of $inst] ix iy
  dict for {gate_name item} $plan {
    if {abs($ix - [dict get $item x]) < $window && abs($iy - [dict get $item y]) < $window} {
      dict set free [$inst getName] [list $inst [$inst getLocation]]
      break
    }
  }
}
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![is_new $inst] && ![dict exists $free [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
unlock_cells $locked
check_placement -verbose
global_connect

set moved {}
dict for {name item} $free {
  lassign $item inst location
  if {[$inst getLocation] ne $location} {
    lappend moved [format "%s %.3f um" $name [microns [expr {abs([lindex [$inst getLocation] 0] - [lindex $location 0]) + abs([lindex [$inst getLocation] 1] - [lindex $location 1])}]]]
    foreach iterm [$inst getITerms] {
      mark_touched [$iterm getNet]
    }
  }
}
puts "cells left free beside the gates: [dict size $free], moved: [llength $moved]"
foreach line $moved {
  puts "  moved $line"
}

puts "removed: [join $removed {, }]"
puts "gates added:"
foreach line $added {
  puts "  $line"
}

# Each macro's arrival against release 1.1 on the same estimate
estimate_parasitics -placement
set worst 0.0
dict for {gate_name item} $plan {
  set macro_name [[dict get $item macro] getName]
  set after [get_property [get_pins $macro_name/clk] arrival_max_rise]
  set shift [expr {$after - [dict get $item before]}]
  set worst [expr {max($worst, abs($shift))}]
  set gate [[block] findInst $gate_name]
  lassign [center_of $gate] gx gy
  puts [format "%-40s %-24s %+6.1f ps, moved %.2f um" $macro_name [[$gate getMaster] getName] $shift \
    [microns [expr {abs($gx - [dict get $item x]) + abs($gy - [dict get $item y])}]]]
}
# The 5 ps target is judged on the extracted layout (flat timing); here a
# larger shift is only reported.
puts [format "largest macro clock shift on the placement estimate: %.1f ps%s" $worst \
  [expr {$worst > 5.0 ? " (over the 5 ps target)" : ""}]]

save_stage $::env(STAGE_TO)
