# ============================================================================
# eco_common.tcl : marks, locks and tree figures for the ECO stages
# ============================================================================

# ----------------------------------------------------------------------------
# Marks kept in the database
# ----------------------------------------------------------------------------

# Cells that the ECO adds and nets whose pins it changes carry a property,
# so every later stage finds them in its own session.
proc mark_new {inst} {
  odb::dbIntProperty_create $inst eco_new 1
}

proc is_new {inst} {
  return [expr {[odb::dbIntProperty_find $inst eco_new] ne "NULL"}]
}

proc mark_touched {net} {
  if {$net ne "NULL" && [odb::dbIntProperty_find $net eco_touched] eq "NULL"} {
    odb::dbIntProperty_create $net eco_touched 1
  }
}

proc is_touched {net} {
  return [expr {[odb::dbIntProperty_find $net eco_touched] ne "NULL"}]
}

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------

# Every cell of the start database is locked while the legalizer runs, so
# it moves only what the ECO added or resized.
proc lock_start_cells {} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![is_new $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc legalize {} {
  set locked [lock_start_cells]
  detailed_placement
  unlock_cells $locked
  check_placement -verbose
}

# Start cells and untouched nets are kept from repair, so it can only
# buffer the nets that the ECO changed.
proc hold_untouched {value} {
  set held 0
  foreach inst [[block] getInsts] {
    if {![is_new $inst]} {
      $inst setDoNotTouch $value
      incr held
    }
  }
  foreach net [[block] getNets] {
    if {![is_touched $net] && ![$net isSpecial]} {
      $net setDoNotTouch $value
    }
  }
  return $held
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_net_of {inst_name pin} {
  return [[[[block] findInst $inst_name] findITerm $pin] getNet]
}

# Register and macro clock pins below a net, through buffers, inverters
# and clock gates
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_arrival {sinks} {
  set sum 0.0
  set missing {}
  foreach iterm $sinks {
    set arrival [get_property [get_pins [iterm_name $iterm]] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend missing "[iterm_name $iterm] ($arrival)"
      continue
    }
    set sum [expr {$sum + $arrival}]
  }
  if {[llength $missing]} {
    error "no clock arrival at [llength $missing] sinks: [lrange $missing 0 9]"
  }
  return [expr {$sum / [llength $sinks]}]
}

# The ring tree hangs on the new mux's OR cell, or on the release's AO22.
proc ring_mux_output {} {
  if {[[block] findInst u_clock_mux/u_ring_mux/u_combine] ne "NULL"} {
    return [output_net_of u_clock_mux/u_ring_mux/u_combine Y]
  }
  return [output_net_of u_clock_mux/u_ring_mux Y]
}

# Mean rising arrival at the core and ring tree sinks, in ps
proc tree_means {} {
  set core [tree_sinks [output_net_of u_clock_mux/u_combine Y]]
  set ring [tree_sinks [ring_mux_output]]
  return [list [mean_arrival $core] [mean_arrival $ring] [llength $core] [llength $ring]]
}
