# ============================================================================
# route.tcl : global route and repair on its parasitics
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
open_corners 10_cts
read_constraints flow
apply_dont_use
apply_routing_layers
set_false_path -setup -from [get_ports scan_en]

set reports [file join $build reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment [lindex $signal_layers 0]-[lindex $signal_layers end] $layer_adjustment
global_route \
  -congestion_report_file [file join $reports 11_congestion.rpt] \
  -verbose

estimate_parasitics -global_routing
report_corners "global route"

# Repair on global-route parasitics. Moved cells are routed again
# incrementally.
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
detailed_placement
global_route -end_incremental \
  -congestion_report_file [file join $reports 11_congestion_repair.rpt]

estimate_parasitics -global_routing
report_corners "global route repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports 11_electrical.rpt]
save_stage 11_global_route
