# ============================================================================
# trial_macro.tcl : routing, grid and IR around the turned SRAMs
# ============================================================================

# Runs on the top's placed database with LEVEL=greiz_cdp. Reports go to
# REPORTS, the routed database to BUILD.

source [file join [file dirname [info script]] common.tcl]

set reports $::env(REPORTS)
file mkdir $reports

open_stage 9_place
apply_routing_layers

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global routing goes on with congestion, so that the detailed router still
# runs and shows what any overflow becomes.
set_global_routing_layer_adjustment M2-M7 0.25
global_route \
  -congestion_report_file [file join $reports trial_macro_congestion.rpt] \
  -allow_congestion \
  -verbose

# A pin without an access point stops the detailed router. The grid and IR
# checks below do not need the routes, so they run either way.
set routed [expr {![catch {
  detailed_route \
    -output_drc [file join $reports trial_macro_drc.rpt] \
    -verbose    1
} message]}]

# ----------------------------------------------------------------------------
# Markers on the histogram banks
# ----------------------------------------------------------------------------

set banks [instances_of $hist_master]
if {$routed} {
  save_stage 11_route

  # A marker counts against a bank when it lies within a micron of the
  # bank's outline, where its pins are reached.
  set markers {}
  set handle [open [file join $reports trial_macro_drc.rpt]]
  foreach line [split [read $handle] \n] {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list $x0 $y0 $x1 $y1]
    }
  }
  close $handle
  puts "routing markers: [llength $markers]"
  foreach inst $banks {
    set box [$inst getBBox]
    set near 0
    foreach marker $markers {
      lassign $marker x0 y0 x1 y1
      if {$x1 >= [microns [$box xMin]] - 1 && $x0 <= [microns [$box xMax]] + 1 &&
          $y1 >= [microns [$box yMin]] - 1 && $y0 <= [microns [$box yMax]] + 1} {
        incr near
      }
    }
    puts [format "%-36s markers within 1 um: %d" [$inst getName] $near]
  }
} else {
  puts "detailed routing stopped: $message"
}

# ----------------------------------------------------------------------------
# Supply connection of the histogram banks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [file join $reports trial_macro_grid_$net.rpt]
}

# Each M4 supply strap of a bank must carry at least one stacked via up to
# the bank's own M6 straps. The vias are counted by the strap they land on.
proc bank_supply {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set straps {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] eq "M4"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set landed 0
    set empty 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      set count 0
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            continue
          }
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          if {[[$via getBottomLayer] getName] ne "M4"} {
            continue
          }
          if {[$sbox xMax] > $x0 && [$sbox xMin] < $x1 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
            incr count
          }
        }
      }
      incr landed $count
      if {$count == 0} {
        incr empty
      }
    }
    lappend result [list [$net getName] [llength $straps] $landed $empty]
  }
  return $result
}

puts [format "%-36s %-4s %7s %7s %14s" bank net straps vias "straps bare"]
foreach inst $banks {
  foreach entry [bank_supply $inst] {
    lassign $entry net straps landed empty
    puts [format "%-36s %-4s %7d %7d %14d" [$inst getName] $net $straps $landed $empty]
  }
}

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------

# The top's own cells take their power from the timer at SS in mode fast,
# with its default activity. Each histogram bank is counted at 5 mW. The
# partitions have no power in their views, so each is given its four
# correction banks at 3 mW and its logic is left out.
read_constraints fast

# The power calculation crashes (signal 11 in findActivity) while the
# partitions' unused clock pins are held by case analysis. Those pins only
# select arcs of the partition views, which carry no power, so they are
# released here.
unset_case_analysis [get_pins u_channel*/clk_std]
unset_case_analysis [get_pins u_channel*/scan_clk]
report_power

set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach inst $banks {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.005
}
foreach inst [instances_of cdp_channel] {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.012
}

# The straps of M7 are the level's supply pins, so they feed the grid.
foreach net {VDD VSS} {
  set voltages [file join $reports trial_macro_ir_$net.csv]
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $voltages

  # Drop at the histogram banks' own supply pins
  set names {}
  foreach inst $banks {
    lappend names [$inst getName]
  }
  set worst 0.0
  set found 0
  set handle [open $voltages]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    if {$name in $names} {
      set drop [expr {$net eq "VDD" ? 0.63 - $voltage : $voltage}]
      set worst [expr {max($worst, $drop)}]
      incr found
    }
  }
  close $handle
  if {$found != [llength $names]} {
    error "$voltages holds $found of [llength $names] histogram bank pins on $net"
  }
  puts [format "%s worst drop at the histogram banks: %.2f mV, %.2f%% of 0.63 V, %.2f%% of 0.7 V" \
    $net [expr {$worst * 1e3}] [expr {$worst / 0.0063}] [expr {$worst / 0.007}]]
}
