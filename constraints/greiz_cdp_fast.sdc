# ============================================================================
# greiz_cdp_fast.sdc : top constraints, fast mode
# ============================================================================

set ::sdc_mode fast
source [file join [file dirname [info script]] greiz_cdp.tcl]
