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

# A buffer stands at every switching port. At the top, the column and ISP
# nets are kept from repair by the flow constraints, so they are released
# for the port buffers and kept again on both sides of each buffer. Their
# buffers stand in the rows south of the partitions and in the north band.
set kept 0
if {$level eq "greiz_cdp"} {
  set port_nets [get_nets {col_* isp_*}]
  unset_dont_touch $port_nets
}
buffer_ports -inputs -outputs
if {$level eq "greiz_cdp"} {
  foreach inst [instances_of cdp_channel] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [regexp {^(col|isp)_} [[$iterm getMTerm] getName]]} {
        $net setDoNotTouch 1
        incr kept
      }
    }
  }
  set_dont_touch [get_nets {col_* isp_*}]
  puts "port buffers on every port, [llength [get_nets {col_* isp_*}]] port nets and $kept partition nets kept from repair"
}

# The margins make repair size up weak drivers of long nets, such as the
# port buffers of resets that cross the strip, which the plain slew limit
# of the library lets through. Repair passes over a net held by case
# analysis, so at the top scan_mode is released for it, and so is the ring
# scan mux that it selects. Unbuffered, its net across the strip gave the
# clock mux selects 1.3 ns of slew (run T12).
if {$level eq "greiz_cdp"} {
  unset_case_analysis [get_ports scan_mode]
  unset_dont_touch [get_cells u_clock_mux/u_ring_mux]
}
repair_design -slew_margin 30 -cap_margin 20
if {$level eq "greiz_cdp"} {
  set_case_analysis 0 [get_ports scan_mode]
  set_dont_touch [get_cells u_clock_mux/u_ring_mux]
}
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
