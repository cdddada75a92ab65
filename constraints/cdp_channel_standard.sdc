# ============================================================================
# cdp_channel_standard.sdc : partition constraints, standard mode
# ============================================================================

set ::sdc_mode standard
source [file join [file dirname [info script]] cdp_channel.tcl]
