# ============================================================================
# cdp_channel_capture.sdc : partition constraints, scan capture
# ============================================================================

set ::sdc_mode capture
source [file join [file dirname [info script]] cdp_channel.tcl]
