# ============================================================================
# views.tcl : partition LEF and SS Liberty for the top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 9_place

# The views mode holds no case analysis, budgets or driver, so the arcs
# cover every mode and carry no port driver's delay. One corner is loaded,
# so the view takes that corner's clock-to-output alone.
read_constraints views
estimate_parasitics -placement

set views [file join $build views]
file mkdir $views
write_abstract_lef -bloat_occupied_layers [file join $views cdp_channel.lef]
write_timing_model -library_name cdp_channel_ss -cell_name cdp_channel [file join $views cdp_channel.lib]
puts "views written to $views"
