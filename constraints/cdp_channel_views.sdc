# ============================================================================
# cdp_channel_views.sdc : partition constraints for its timing views
# ============================================================================

set ::sdc_mode views
source [file join [file dirname [info script]] cdp_channel.tcl]
