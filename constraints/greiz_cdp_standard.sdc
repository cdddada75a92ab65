# ============================================================================
# greiz_cdp_standard.sdc : top constraints, standard mode
# ============================================================================

set ::sdc_mode standard
source [file join [file dirname [info script]] greiz_cdp.tcl]
