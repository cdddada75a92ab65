# ============================================================================
# write_sdf.tcl : SDF of a routed netlist at one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow scripts common.tcl]
source [file join $project flow $level backend.tcl]

set corner     [expr {[info exists ::env(SDF_CORNER)] ? $::env(SDF_CORNER) : "slow"}]
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set netlist    $::env(SDF_NETLIST)
set spef       $::env(SDF_SPEF)
set sdf        $::env(SDF_FILE)

foreach file [list $netlist $spef] {
  if {![file exists $file]} {
    error "$file not found"
  }
}

# Netlist and one corner
read_physical
source $platform/liberty_suppressions.tcl
foreach lib [concat [corner_libraries $kit_corner] [dict get $corner_macro_libs $corner]] {
  read_liberty $lib
}
read_verilog $netlist
link_design $level

# Parasitics
read_spef $spef

# No constraints are read, because their OCV derates would widen every delay
# of the simulation. The ports get the flow's port driver for their slews.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Delays
file mkdir [file dirname $sdf]
write_sdf -divider . -digits 4 -no_timestamp $sdf
puts "SDF of $level at $corner written to $sdf"
