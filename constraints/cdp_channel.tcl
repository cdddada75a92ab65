# ============================================================================
# cdp_channel.tcl : partition constraints, sourced by each mode
# ============================================================================

set here [file dirname [info script]]

set ::sdc_typical_macros {fakeram7_256x32}
set ::sdc_port_load      5

source [file join $here cdp_helpers.tcl]
source [file join $here cdp_clocks.tcl]
source [file join $here cdp_modes.tcl]
source [file join $here cdp_environment.tcl]
source [file join $here cdp_derates.tcl]

# Views carry no budgets or exceptions.
if {$::sdc_mode ne "views"} {
    source [file join $here cdp_channel_ports.tcl]
    source [file join $here cdp_crossings.tcl]
}
