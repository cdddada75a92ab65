# ============================================================================
# greiz_cdp_flow.sdc : top constraints, placement and tree
# ============================================================================

set ::sdc_mode flow
source [file join [file dirname [info script]] greiz_cdp.tcl]
