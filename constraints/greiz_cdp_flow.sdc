# ============================================================================
# greiz_cdp_flow.sdc : top constraints, placement and tree
# ============================================================================

set ::sdc_mode flow
source [file join [file dirname [info script]] greiz_cdp.tcl]

# ----------------------------------------------------------------------------
# Nets between the column and ISP ports and the partitions
# ----------------------------------------------------------------------------

# Repair leaves these nets alone. A buffer on them can only stand in the
# north band, so their wires would cross the strip twice and overflow the
# channels (run T10). Their hold is met inside each partition against its
# own port budget.
set_dont_touch [get_nets {col_* isp_*}]

# ----------------------------------------------------------------------------
# Clock mux
# ----------------------------------------------------------------------------

# Repair leaves the ring scan mux alone. It once cloned it, and the copy
# then read 2.7 ns of input slew (run T11).
set_dont_touch [get_cells u_clock_mux/u_ring_mux]
