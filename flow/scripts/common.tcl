# ============================================================================
# common.tcl : libraries, databases and constraints for every stage
# ============================================================================

set level    $::env(LEVEL)
set build    $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set project  [file normalize [file join [file dirname [info script]] .. ..]]

source [file join $project flow $level settings.tcl]

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

set vt_tags {L R SL}

# Library groups with their release dates, one file per group and Vt.
set library_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc corner_libraries {corner} {
  global platform vt_tags library_groups
  set files {}
  foreach tag $vt_tags {
    foreach {group date} $library_groups {
      set stem $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_${date}.lib
      if {[file exists $stem]} {
        lappend files $stem
      } else {
        lappend files $stem.gz
      }
    }
  }
  return $files
}

proc read_physical {} {
  global platform vt_tags macro_lefs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Timing is read at SS, 0.63 V, 100 C. The SRAM views are typical only and
# carry the derate of the constraints.
proc read_timing {{corner SS}} {
  global macro_libs platform
  source $platform/liberty_suppressions.tcl
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

proc read_parasitics_model {} {
  global platform
  source $platform/setRC.tcl
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc stage_db {name} {
  global build
  return [file join $build $name.odb]
}

proc open_stage {name} {
  read_db [stage_db $name]
  read_timing
  read_parasitics_model
}

proc save_stage {name} {
  file mkdir $::build
  write_db [stage_db $name]
  puts "saved [stage_db $name]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# One file per mode, written by the constraints: LEVEL_MODE.sdc. The flow
# mode leaves scan_en free, so placement sees the shift paths too.
proc read_constraints {mode} {
  global project level
  set directory [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "$project/constraints"}]
  set file [file join $directory ${level}_$mode.sdc]
  if {![file exists $file]} {
    error "constraints $file not found"
  }
  read_sdc $file
  puts "constraints $file"
}

# ----------------------------------------------------------------------------
# Cells the tools may not pick
# ----------------------------------------------------------------------------

# Scan flops, clock gates and lockup latches are placed by the scan stage
# only. DFFHQx4 has no scan twin.
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL* DHL*}

proc apply_dont_use {} {
  global dont_use_patterns
  foreach pattern $dont_use_patterns {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc apply_routing_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

# Natural order, so u_bank10 follows u_bank9.
proc compare_names {a b} {
  set x [$a getName]
  set y [$b getName]
  if {$x eq $y} {
    return 0
  }
  return [expr {[lindex [lsort -dictionary [list $x $y]] 0] eq $x ? -1 : 1}]
}

# Escapes in bus-like instance names are dropped before matching.
proc index_in_name {name pattern} {
  if {![regexp $pattern [string map {\\ {}} $name] -> index]} {
    error "no index matching $pattern in $name"
  }
  return $index
}

# Side of an instance that its signal pins face: W, E, S or N.
proc pin_side {inst} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [list W [expr {$x - $x0}] E [expr {$x1 - $x}] S [expr {$y - $y0}] N [expr {$y1 - $y}]]
  set side W
  set nearest [dict get $distances W]
  dict for {edge distance} $distances {
    if {$distance < $nearest} {
      set side $edge
      set nearest $distance
    }
  }
  return $side
}

# Places an instance with its lower left corner at x, y (um), snapped down
# to the 48 nm pitch of M4 and M5 so that its pins sit on tracks, in the
# first orientation whose signal pins face the given side.
proc place_facing {inst x y side orientations} {
  set pitch 0.048
  set x [expr {floor($x / $pitch + 1e-6) * $pitch}]
  set y [expr {floor($y / $pitch + 1e-6) * $pitch}]
  foreach orientation $orientations {
    place_fixed $inst $x $y $orientation
    if {[pin_side $inst] eq $side} {
      return $orientation
    }
  }
  error "[$inst getName]: no orientation in $orientations puts its pins to $side"
}

proc place_fixed {inst x y orientation} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc port_width {name} {
  set width 0
  while {[[block] findBTerm "$name\[$width\]"] ne "NULL"} {
    incr width
  }
  return $width
}

# Bits of a bus, or the scalar port itself.
proc port_bits {name} {
  set width [port_width $name]
  if {$width == 0} {
    if {[[block] findBTerm $name] eq "NULL"} {
      error "port $name not found"
    }
    return [list $name]
  }
  return [bus_bits $name $width]
}

proc die_box {} {
  set box [[block] getDieArea]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc core_box {} {
  set box [[block] getCoreArea]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Spreads pins evenly along one die edge between low and high (um).
proc spread_pins {names edge low high layer} {
  lassign [die_box] x0 y0 x1 y1
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {double($high - $low) / $count}]
  set i 0
  foreach name $names {
    set position [expr {$low + ($i + 0.5) * $step}]
    switch $edge {
      N { set location [list $position $y1] }
      S { set location [list $position $y0] }
      W { set location [list $x0 $position] }
      E { set location [list $x1 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    incr i
  }
}

# Instances that stay off the scan chains, by the level's patterns.
proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Tie cells left without a load go.
proc remove_idle_ties {} {
  foreach inst [[block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
    }
  }
}
