# ============================================================================
# cdp_channel_shift.sdc : partition constraints, scan shift
# ============================================================================

set ::sdc_mode shift
source [file join [file dirname [info script]] cdp_channel.tcl]
