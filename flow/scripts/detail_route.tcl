# ============================================================================
# detail_route.tcl : detailed route on stored access points
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db [stage_db $::env(STAGE_FROM)]
apply_routing_layers

set reports [file join $build reports]
file mkdir $reports

# The access step stored every pin's access points, so the router does
# not search them again. It must run in a session of its own after that
# step.
detailed_route \
  -no_pin_access \
  -output_drc [file join $reports $::env(STAGE_TO)_drc.rpt] \
  -drc_report_iter_step 5 \
  -verbose 1

# ASAP7 has no antenna rules, so the check is kept as a record only.
check_antennas -report_file [file join $reports $::env(STAGE_TO)_antennas.rpt]

save_stage $::env(STAGE_TO)
