# ============================================================================
# eco_guides.tcl : global route of the repaired block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db [stage_db $::env(STAGE_FROM)]
apply_routing_layers

set reports [file join $build reports]
file mkdir $reports

set_global_routing_layer_adjustment [lindex $signal_layers 0]-[lindex $signal_layers end] $layer_adjustment
global_route \
  -congestion_report_file [file join $reports $::env(STAGE_TO)_congestion.rpt] \
  -verbose

# Global routing gives guides to the nets that the repair changed, and the
# others keep theirs. The detailed router stops on a routed block whose
# wires it keeps (checkConnectivity break after zero-length segments), so
# every signal wire is then taken off and routed again on the guides.
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

save_stage $::env(STAGE_TO)
