# ============================================================================
# cdp_channel_fast.sdc : partition constraints, fast mode
# ============================================================================

set ::sdc_mode fast
source [file join [file dirname [info script]] cdp_channel.tcl]
