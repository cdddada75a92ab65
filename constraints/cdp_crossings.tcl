# ============================================================================
# cdp_crossings.tcl : clock crossings and asynchronous resets
# ============================================================================

# Every crossing is bounded by set_max_delay -ignore_clock_latency to one core
# clock period, and its hold check is removed. None covers a path within one
# clock.

set bound [clock_period $::sdc_core_clock]

# ----------------------------------------------------------------------------
# Clock mux enable synchronizers
# ----------------------------------------------------------------------------

# Each first stage samples the other two enables and the select, which
# come from foreign clocks.
set first_fast [leaf_pins u_clock_mux/u_sync_fast/u_stage1/D]
set first_std  [leaf_pins u_clock_mux/u_sync_std/u_stage1/D]
set first_scan [leaf_pins u_clock_mux/u_sync_scan/u_stage1/D]

# clk_std and scan_clk enables into the clk_fast chain
set_max_delay -ignore_clock_latency $bound -from [get_clocks {clk_std scan_clk}] -to $first_fast
set_false_path -hold                       -from [get_clocks {clk_std scan_clk}] -to $first_fast

# clk_fast and scan_clk enables, and the select in fast mode, into the clk_std chain
set_max_delay -ignore_clock_latency $bound -from [get_clocks {clk_fast scan_clk}] -to $first_std
set_false_path -hold                       -from [get_clocks {clk_fast scan_clk}] -to $first_std

# clk_fast and clk_std enables into the scan_clk chain
set_max_delay -ignore_clock_latency $bound -from [get_clocks {clk_fast clk_std}] -to $first_scan
set_false_path -hold                       -from [get_clocks {clk_fast clk_std}] -to $first_scan

# ----------------------------------------------------------------------------
# Ring node handshake
# ----------------------------------------------------------------------------

# In shift and capture the ring side and the core both run on scan_clk, and
# these paths are timed as ordinary ones.
set core $::sdc_core_clock
set ring $::sdc_ring_clock

if {$core ne $ring} {
    set core_side [leaf_pins u_ring_node/u_sync_req/*u_stage1/D]
    lappend core_side {*}[leaf_pins u_ring_node/u_sync_ring_reset/*u_stage1/D]
    set ring_side [leaf_pins u_ring_node/u_sync_ack/*u_stage1/D]
    lappend ring_side {*}[leaf_pins u_ring_node/u_sync_core_reset/*u_stage1/D]

    # Request and ring-side reset into their core synchronizers
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $ring] -to $core_side
    set_false_path -hold                       -from [get_clocks $ring] -to $core_side

    # Acknowledge and core reset into their ring synchronizers
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $core] -to $ring_side
    set_false_path -hold                       -from [get_clocks $core] -to $ring_side

    set request_fields [leaf_pins u_ring_node/reg_write*/D]
    lappend request_fields {*}[leaf_pins u_ring_node/reg_addr*/D]
    lappend request_fields {*}[leaf_pins u_ring_node/reg_wdata*/D]
    set read_fields [leaf_pins u_ring_node/hold_data*/D]

    # Held request fields, loaded by the core only after the synchronized request
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $ring] -to $request_fields
    set_false_path -hold                       -from [get_clocks $ring] -to $request_fields

    # Held read data, taken by the ring side only after the synchronized acknowledge
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $core] -to $read_fields
    set_false_path -hold                       -from [get_clocks $core] -to $read_fields
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and ring_rst_n assert without a clock and are released through
# synchronizers. In shift and capture the bypass passes them straight to the
# registers.
set_max_delay -ignore_clock_latency $bound -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold                       -from [get_ports {rst_n ring_rst_n}]
