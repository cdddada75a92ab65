# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 6_scan
read_constraints flow
apply_dont_use
apply_routing_layers

global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density

save_stage 7_global_place
