# ============================================================================
# report.tcl : ring and core tree timing of one mode
# ============================================================================

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
source [file join [file dirname [info script]] .. .. flow scripts corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set mode  $::env(ECO_MODE)
set label $::env(REPORT_LABEL)
set ::clock_tree_built 1
open_corners $::env(REPORT_DB)
read_constraints $mode

# Extracted parasitics where the database has them, else the placement
# estimate with the tree stage's clock wire.
if {[info exists ::env(REPORT_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
  set parasitics "extracted ([file tail $::env(REPORT_SPEF)])"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Registers behind the clock gates stay timed in shift, as in the ECO's
# repair (SE held at 1 passes no edge in the timer).
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set core_sinks [tree_sinks [output_net_of u_clock_mux/u_combine Y]]
set ring_sinks [tree_sinks [ring_mux_output]]

proc registers_of {sinks} {
  set pins {}
  foreach iterm $sinks {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [get_pins [iterm_name $iterm]]
    }
  }
  return [get_cells -of_objects $pins]
}
set core_registers [registers_of $core_sinks]
set ring_registers [registers_of $ring_sinks]

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "no path"
  }
  set path [lindex $paths 0]
  return [format "%+.1f ps (%s)" [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}

set lines {}
lappend lines "$label, mode $mode, $parasitics"
lappend lines [format "core tree mean %.1f ps over %d sinks, ring tree mean %.1f ps over %d sinks, difference %+.1f ps" \
  [mean_arrival $core_sinks] [llength $core_sinks] [mean_arrival $ring_sinks] [llength $ring_sinks] \
  [expr {[mean_arrival $ring_sinks] - [mean_arrival $core_sinks]}]]
lappend lines "ring_out setup, slow: [worst -scenes slow -path_delay max -to [get_ports ring_out_*]]"
foreach scene {slow fast} {
  lappend lines "core to ring hold, $scene: [worst -scenes $scene -path_delay min -from $core_registers -to $ring_registers]"
  lappend lines "ring to core hold, $scene: [worst -scenes $scene -path_delay min -from $ring_registers -to $core_registers]"
}
lappend lines "worst setup, slow: [worst -scenes slow -path_delay max]"
lappend lines "worst hold, slow: [worst -scenes slow -path_delay min]"
lappend lines "worst hold, fast: [worst -scenes fast -path_delay min]"

set reports [file join $build reports]
file mkdir $reports
set out [open [file join $reports ring_[string map {" " _} $label]_$mode.rpt] w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
