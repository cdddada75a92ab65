# ============================================================================
# greiz_cdp_capture.sdc : top constraints, scan capture
# ============================================================================

set ::sdc_mode capture
source [file join [file dirname [info script]] greiz_cdp.tcl]
