# ============================================================================
# greiz_cdp_shift.sdc : top constraints, scan shift
# ============================================================================

set ::sdc_mode shift
source [file join [file dirname [info script]] greiz_cdp.tcl]
