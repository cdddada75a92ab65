# ============================================================================
# handoff_export.tcl : hand-off DEF, netlist and parasitics
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The kit's extraction rules hold a single model, so one extraction corner
# is written, and it serves the slow, typical and fast timing corners.
set rules $platform/rcx_patterns.rules
set file [open $rules]
set models [regexp -all -line {^DensityModel } [read $file]]
close $file
if {$models != 1} {
  error "$rules holds $models models, and the hand-off writes one extraction corner"
}

set out $::env(HANDOFF_OUT)
file mkdir $out
read_db [stage_db 12_final]

# ----------------------------------------------------------------------------
# DEF and netlist
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the DEF that the GDS is
# streamed from is written first.
write_def [file join $build 12_final.def]

set physical_only {}
foreach inst [[block] getInsts] {
  if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
    lappend physical_only [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] [file join $out $level.v]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 kit
extract_parasitics -ext_model_file $rules
write_spef [file join $out $level.spef]
puts "hand-off netlist and parasitics of $level written to $out"
