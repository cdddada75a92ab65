# ============================================================================
# handoff_sdc.tcl : one mode's constraints, written flat
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $project flow $level backend.tcl]

set mode $::env(HANDOFF_MODE)
set out  $::env(HANDOFF_OUT)

# The budgets' reference pins are chosen at SS, the corner of setup, on the
# routed tree and its extracted parasitics, as sign-off reads the mode.
read_db [stage_db 12_final]
source $platform/liberty_suppressions.tcl
foreach lib [concat [corner_libraries SS] [dict get $corner_macro_libs slow]] {
  read_liberty $lib
}
read_spef [file join $build 12_final.spef]

set ::clock_tree_built 1

# In shift, SE is held at 0 at every clock gate outside the muxes before the
# mode is read, and scan_en is then freed, because the timer passes no rising
# edge through a gate whose SE is held at 1, which would leave the gated
# registers untimed and out of the budgets' mean arrival.
if {$mode eq "shift"} {
  set test_enables {}
  foreach pin [get_pins -hierarchical -quiet -filter "lib_pin_name == SE"] {
    set gate [get_cells -of_objects $pin]
    if {[string match *u_clock_mux/* [get_full_name $gate]]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $gate -filter "lib_pin_name == GCLK"]]} {
      lappend test_enables $pin
    }
  }
  if {[llength $test_enables]} {
    set_case_analysis 0 $test_enables
  }
}
read_constraints $mode
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "shift: scan_en free, SE held at 0 at [llength $test_enables] clock gates"
}

# The project's mode files source helpers outside the design, so the
# timer's own copy is written, with every clock, case value, budget and
# exception expanded to ports and leaf pins. write_sdc gives no units, and
# the values are those of the kit's Liberty.
set file [file join $out ${level}_$mode.sdc]
write_sdc -no_timestamp -digits 6 $file.body
set sdc [open $file w]
puts $sdc "set_units -time ps -capacitance fF"
set body [open $file.body]
fcopy $body $sdc
close $body
close $sdc
file delete $file.body

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "constraints of $level in mode $mode written to $file"
