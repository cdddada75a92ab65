# ============================================================================
# greiz_cdp.tcl : top constraints, sourced by each mode
# ============================================================================

set here [file dirname [info script]]

set ::sdc_typical_macros {fakeram_256x128}
set ::sdc_port_load      10

source [file join $here cdp_helpers.tcl]
source [file join $here cdp_clocks.tcl]
source [file join $here cdp_modes.tcl]
source [file join $here greiz_cdp_partitions.tcl]
source [file join $here cdp_environment.tcl]
source [file join $here cdp_derates.tcl]
source [file join $here greiz_cdp_ports.tcl]
source [file join $here cdp_crossings.tcl]
