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
read_constraints $mode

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
