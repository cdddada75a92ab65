# ============================================================================
# report.tcl : timing, area and cell mix at placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)

open_stage 9_place
read_constraints $mode
apply_routing_layers
estimate_parasitics -placement

set reports [file join $build reports]
file mkdir $reports
set prefix [file join $reports place_$mode]

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -format end          > $prefix.endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt
check_setup -verbose                                                     > $prefix.check_setup.rpt

# Times are kept in ps, the constraints' unit.
set wns  [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}]
set tns  [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]

# Shift paths end on scan inputs, lockup latches and the partitions' scan
# pins. The functional figure leaves them out, to show the two apart.
proc shift_endpoint {name} {
  return [regexp {/SI$|^scan_lockup_.*/D$|/scan_in\[\d+\]$} $name]
}
set functional_slack {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set name [get_full_name [$path_end pin]]
  if {![shift_endpoint $name]} {
    set functional_slack [expr {[$path_end slack] * 1e12}]
    set functional_end $name
    break
  }
}
if {$functional_slack eq {}} {
  error "no functional endpoint among the worst 2000 paths"
}

# ----------------------------------------------------------------------------
# Area and cell mix
# ----------------------------------------------------------------------------

set cells     0
set slvt      0
set flops     0
set taps      0
set cell_area 0.0
set macros    0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    incr flops
  }
}

lassign [core_box] x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share  [expr {100.0 * $slvt / $cells}]

set handle [open $prefix.rpt w]
puts $handle "level            $level"
puts $handle "mode             $mode"
puts $handle "corner           SS 0.63 V 100 C, placement parasitics"
puts $handle [format "setup_wns_ps     %.1f" $wns]
puts $handle [format "setup_slack_ps   %.1f" $setup_slack]
puts $handle [format "setup_tns_ps     %.1f" $tns]
puts $handle [format "functional_ps    %.1f at %s" $functional_slack $functional_end]
puts $handle [format "hold_slack_ps    %.1f" $hold]
puts $handle [format "core_um          %.3f x %.3f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
puts $handle [format "utilization_pct  %.1f" $utilization]
puts $handle [format "cell_area_um2    %.1f" $cell_area]
puts $handle [format "macro_area_um2   %.1f" $macro_area]
puts $handle "cells            $cells"
puts $handle "flops            $flops"
puts $handle "taps             $taps"
puts $handle "macros           $macros"
puts $handle [format "slvt_pct         %.1f" $slvt_share]
close $handle

puts [read [open $prefix.rpt]]
report_wns
report_tns
report_worst_slack -min
