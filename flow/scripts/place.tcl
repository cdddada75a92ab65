# ============================================================================
# place.tcl : port buffers, electrical repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 8_chains
read_constraints flow
apply_dont_use
apply_routing_layers

# The chains were stitched into the global placement, which is refined
# once with the new nets before repair.
global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement

# A buffer stands at every switching port. Ports wired straight to a
# partition pin are left out, since the partition buffers its own pins and
# no row lies between a partition and the die edge, so the legalizer would
# carry such a buffer into the north band.
set direct_nets {}
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set partition_pins 0
  set other_pins 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "cdp_channel"} {
      incr partition_pins
    } else {
      incr other_pins
    }
  }
  if {$partition_pins > 0 && $other_pins == 0} {
    lappend direct_nets $net
  }
}
foreach net $direct_nets {
  $net setDoNotTouch 1
}
buffer_ports -inputs -outputs
foreach net $direct_nets {
  $net setDoNotTouch 0
}
puts "port buffers: [llength $direct_nets] ports wired straight to partitions left unbuffered"
# The margins make repair size up weak drivers of long nets, such as the
# port buffers of resets that cross the strip, which the plain slew limit
# of the library lets through.
repair_design -slew_margin 30 -cap_margin 20
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# ----------------------------------------------------------------------------
# SLVT recovery
# ----------------------------------------------------------------------------

# Mapping takes SLVT wherever it is fastest, which leaves more than the
# specification's 32% of cells in SLVT. Data cells with slack to spare go
# back to LVT in passes of falling slack, and the timer is updated after
# each pass, so a path that loses several cells keeps its margin. Clock
# cells stay SLVT.
proc slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc recover_slvt {share thresholds} {
  foreach threshold $thresholds {
    lassign [slvt_count] cells slvt
    set excess [expr {$slvt - int($share * $cells)}]
    if {$excess <= 0} {
      break
    }
    estimate_parasitics -placement
    set candidates {}
    foreach inst [[block] getInsts] {
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_SL$} $name -> stem] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} $stem]} {
        continue
      }
      if {[scan_excluded [$inst getName]]} {
        continue
      }
      set output {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
      if {$output eq {} || [sta::is_clock [sta::find_pin [get_full_name $output]]]} {
        continue
      }
      set slack [get_property $output slack_max]
      if {$slack ne "INF" && $slack > $threshold} {
        lappend candidates [list $inst $slack $stem]
      }
    }
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      if {$swapped >= $excess} {
        break
      }
      lassign $candidate inst slack stem
      set lvt [[ord::get_db] findMaster ${stem}_ASAP7_75t_L]
      if {$lvt ne "NULL" && [$inst swapMaster $lvt]} {
        incr swapped
      }
    }
    puts "slvt recovery above $threshold ps: $swapped of [llength $candidates] candidates to LVT"
  }
  lassign [slvt_count] cells slvt
  puts [format "slvt share %.1f%% (%d of %d cells)" [expr {100.0 * $slvt / $cells}] $slvt $cells]
}

recover_slvt $slvt_share {300 200 150 100 80}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area

save_stage 9_place
