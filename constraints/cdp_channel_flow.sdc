# ============================================================================
# cdp_channel_flow.sdc : partition constraints, placement and tree
# ============================================================================

set ::sdc_mode flow
source [file join [file dirname [info script]] cdp_channel.tcl]
