# ============================================================================
# trunk.tcl : balanced clock trunks in the north band
# ============================================================================

# Sourced after common.tcl on the top's placed database. build_trunk takes
# one clock port and leaves every level's tap of that clock at the delay of
# the farthest tap, so each level pays the delay to P3.

set trunk_clocks    {clk_fast clk_std scan_clk ring_clk}
set trunk_buffer    BUFx12f_ASAP7_75t_SL
set tap_buffer      BUFx4_ASAP7_75t_SL
set pad_buffers     {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set trunk_spacing   160.0
set trunk_clearance 2.0
set tap_tolerance   2.0

# ----------------------------------------------------------------------------
# Wire rule
# ----------------------------------------------------------------------------

# Double width and double spacing on M6, where the trunk runs along the band.
proc trunk_rule {} {
  set rule [[block] findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    create_ndr -name clock_trunk -width {M6 *2} -spacing {M6 *2}
    set rule [[block] findNonDefaultRule clock_trunk]
  }
  return $rule
}

# ----------------------------------------------------------------------------
# Band and taps by query
# ----------------------------------------------------------------------------

# The band lies between the partitions' north edges and the core's. Its
# west end is that of its westmost row.
proc trunk_band {} {
  lassign [core_box] x0 y0 x1 y1
  set south $y0
  foreach inst [instances_of cdp_channel] {
    set south [expr {max($south, [microns [[$inst getBBox] yMax]])}]
  }
  set west $x1
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] >= $south} {
      set west [expr {min($west, [microns [$box xMin]])}]
    }
  }
  return [list $west [expr {$south + $::macro_halo_y}] $x1 $y1]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# One tap for each partition pin on the clock's net, and one for all the
# top's own loads, which are its clock mux pins. A tap is placed along the
# strip by the mean x of its pins.
proc trunk_taps {net} {
  set taps {}
  set own {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "cdp_channel"} {
      lappend taps [list [$inst getName] [list $iterm] [lindex [iterm_center $iterm] 0]]
    } else {
      lappend own $iterm
    }
  }
  if {[llength $own]} {
    lappend taps [list top $own [lindex [pins_center $own] 0]]
  }
  return [lsort -real -index 2 $taps]
}

proc pins_center {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

proc place_centered {inst x y} {
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] \
                    [dbu [expr {$y - [microns [$master getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
}

# A clock buffer at x, y fed from a net, with a new output net. The net's
# name differs from the buffer's, since a SPEF reader takes a net's
# internal node NAME:N for a pin of an instance of the same name and drops
# the net's parasitics (run T11).
proc add_clock_buffer {master_name name x y input} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
  place_centered $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create [block] ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# ----------------------------------------------------------------------------
# Path along the strip
# ----------------------------------------------------------------------------

# The trunk leaves the port at its own height, runs east to the band's west
# end, turns north into the band and runs east to the last tap. Points on it
# are given by their distance from the port.
proc path_point {path s} {
  lassign $path port_x port_y turn_x band_y
  set first [expr {$turn_x - $port_x}]
  set rise  [expr {abs($band_y - $port_y)}]
  if {$s <= $first} {
    return [list [expr {$port_x + $s}] $port_y]
  }
  if {$s <= $first + $rise} {
    set sign [expr {$band_y >= $port_y ? 1 : -1}]
    return [list $turn_x [expr {$port_y + $sign * ($s - $first)}]]
  }
  return [list [expr {$turn_x + $s - $first - $rise}] $band_y]
}

proc path_distance {path x} {
  lassign $path port_x port_y turn_x band_y
  if {$x <= $turn_x} {
    return [expr {$x - $port_x}]
  }
  return [expr {$x - $port_x + abs($band_y - $port_y)}]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

proc build_trunk {clock} {
  global trunk_clocks trunk_buffer tap_buffer trunk_spacing trunk_clearance

  set port [[block] findBTerm $clock]
  if {$port eq "NULL"} {
    error "clock port $clock not found"
  }
  set root [$port getNet]
  set taps [trunk_taps $root]
  if {![llength $taps]} {
    error "clock $clock has no loads"
  }

  # Each clock keeps its own height in the band, so the four trunks do not
  # compete for the same rows.
  lassign [trunk_band] band_x0 band_y0 band_x1 band_y1
  set slot [lsearch -exact $trunk_clocks $clock]
  set band_y [expr {$band_y0 + ($slot + 1) * ($band_y1 - $band_y0) / ([llength $trunk_clocks] + 1)}]

  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  lassign [iterm_center [lindex [$port getBPins] 0]] port_x port_y
  set port_x [expr {max($port_x, $core_x0 + 1.0)}]
  set path [list $port_x $port_y [expr {max($band_x0, $port_x)}] $band_y]

  # Repeaters stand at equal steps from the port to the last tap but one,
  # no farther apart than the spacing, and one more just past that tap
  # drives the last tap alone. Every other tap takes a buffer of its own
  # on the net of the repeater before it, so the padding added later leaves
  # the trunk's load unchanged. The last tap thus arrives latest and needs
  # neither buffer nor padding.
  set distances {}
  foreach tap $taps {
    lappend distances [path_distance $path [lindex $tap 2]]
  }
  set distances [lsort -real $distances]
  set last [lindex $distances end]
  set before [expr {[llength $distances] > 1 ? [lindex $distances end-1] : 0.0}]
  set steps [expr {max(1, int(ceil($before / $trunk_spacing)))}]
  set stations {}
  for {set i 0} {$i < $steps} {incr i} {
    lappend stations [expr {$before * $i / $steps}]
  }
  if {$last > $before} {
    lappend stations [expr {min($before + $trunk_clearance, $last)}]
  }

  foreach iterm [$root getITerms] {
    $iterm disconnect
  }

  set rule [trunk_rule]
  set input $root
  set nets {}
  foreach s $stations {
    lassign [path_point $path $s] x y
    set spine [add_clock_buffer $trunk_buffer trunk_${clock}_[llength $nets] $x $y $input]
    set input [output_net $spine]
    $input setNonDefaultRule $rule
    lappend nets [list $s $input]
  }

  set tap_pins {}
  foreach tap $taps {
    lassign $tap label iterms x
    set distance [path_distance $path $x]
    foreach station $nets {
      if {[lindex $station 0] <= $distance + 1e-3} {
        set net [lindex $station 1]
      }
    }
    if {$distance < $last - 1e-3} {
      lassign [pins_center $iterms] tap_x tap_y
      if {$label ne "top"} {
        set tap_y $band_y
      }
      set branch [add_clock_buffer $tap_buffer trunk_${clock}_tap_$label $tap_x $tap_y $net]
      set net [output_net $branch]
      $net setNonDefaultRule $rule
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
    dict set tap_pins $label $iterms
  }
  puts [format "trunk %s: %d repeaters, %.1f um to the last tap, %d taps, band height %.2f um, turn at %.2f um" \
    $clock [llength $stations] $last [dict size $tap_pins] $band_y $band_x0]
  return $tap_pins
}

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------

proc tap_arrival {iterms} {
  set latest 0.0
  foreach iterm $iterms {
    set latest [expr {max($latest, [get_property [get_pins [iterm_name $iterm]] arrival_max_rise])}]
  }
  return $latest
}

# A padding buffer between a tap's pins and the net that feeds them, placed
# at the pins.
proc insert_pad {iterms master_name name} {
  set feed [[lindex $iterms 0] getNet]
  lassign [pins_center $iterms] x y
  set pad [add_clock_buffer $master_name $name $x $y $feed]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [output_net $pad]
  }
  return $pad
}

proc remove_pad {iterms pad} {
  set feed [[$pad findITerm A] getNet]
  set inner [output_net $pad]
  foreach iterm $iterms {
    $iterm disconnect
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $inner
  foreach iterm $iterms {
    $iterm connect $feed
  }
}

# Every tap gets padding buffers until its rising arrival is within the
# tolerance of the latest tap's. Each step tries every padding cell and
# keeps the slowest one that does not pass the target, or else the fastest.
# The branch cells are then sized one by one, from the pins back, to land
# nearest the target. Sizing the tap buffer changes
# the trunk's load by its input pin alone, about a picosecond at P3.
proc balance_trunk {clock tap_pins} {
  global pad_buffers tap_tolerance
  set rule [trunk_rule]

  estimate_parasitics -placement
  set arrivals {}
  dict for {label iterms} $tap_pins {
    lappend arrivals [tap_arrival $iterms]
  }
  set target [tcl::mathfunc::max {*}$arrivals]

  dict for {label iterms} $tap_pins {
    set count 0
    set arrival [tap_arrival $iterms]
    while {$target - $arrival > $tap_tolerance} {
      set trials {}
      foreach master $pad_buffers {
        set pad [insert_pad $iterms $master trunk_${clock}_pad_${label}_$count]
        estimate_parasitics -placement
        lappend trials [list $master [tap_arrival $iterms]]
        remove_pad $iterms $pad
      }
      set fitting {}
      foreach trial $trials {
        if {[lindex $trial 1] <= $target + $tap_tolerance} {
          lappend fitting $trial
        }
      }
      if {[llength $fitting]} {
        set best [lindex [lsort -real -index 1 $fitting] end 0]
      } else {
        set best [lindex [lsort -real -index 1 $trials] 0 0]
      }
      set pad [insert_pad $iterms $best trunk_${clock}_pad_${label}_$count]
      [output_net $pad] setNonDefaultRule $rule
      estimate_parasitics -placement
      set arrival [tap_arrival $iterms]
      incr count
    }

    set cell [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
    while {[regexp "^trunk_${clock}_(tap|pad)_" [$cell getName]]} {
      set sizes {}
      foreach master [lsort -unique [concat $pad_buffers [[$cell getMaster] getName]]] {
        $cell swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        lappend sizes [list $master [expr {abs([tap_arrival $iterms] - $target)}]]
      }
      $cell swapMaster [[ord::get_db] findMaster [lindex [lsort -real -index 1 $sizes] 0 0]]
      set cell [[[$cell findITerm A] getNet] getFirstOutput]
      set cell [$cell getInst]
    }
    estimate_parasitics -placement
    set arrival [tap_arrival $iterms]
    puts [format "tap %s of %s: %d padding buffers, %.1f ps against %.1f ps" \
      $label $clock $count $arrival $target]
  }
}
