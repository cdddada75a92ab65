# ============================================================================
# finish.tcl : fill, final database, DEF, netlist and parasitics
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
open_corners 11_eco
read_constraints flow

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap cells placed after routing can break spacing to the wires, so the
# gaps take plain fillers only. Each Vt has its own implant, so the fillers
# of all three are offered.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^FILLER(xp5)?_ASAP7_75t_} [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF are
# written first.
save_stage 12_final
write_def [file join $build 12_final.def]

set physical_only {}
foreach inst [[block] getInsts] {
  if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
    lappend physical_only [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] [file join $build 12_final.v]

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

# One SPEF serves both corners, read once for each so that the fast corner
# is annotated too.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $build 12_final.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set reports [file join $build reports]
report_corners "routed, extracted"
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [file join $reports 12_setup.rpt]
report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > [file join $reports 12_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports 12_electrical.rpt]
report_clock_latency > [file join $reports 12_clock_latency.rpt]
report_design_area
