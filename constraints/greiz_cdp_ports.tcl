# ============================================================================
# greiz_cdp_ports.tcl : top port budgets
# ============================================================================

set core $::sdc_core_clock
set ring $::sdc_ring_clock

# ----------------------------------------------------------------------------
# Column bus and ISP
# ----------------------------------------------------------------------------

# Shift and capture reuse the fast figures on scan_clk.
switch $::sdc_mode {
    standard { set column_max 600 ; set isp_max 560 }
    default  { set column_max 500 ; set isp_max 450 }
}

input_budget  $core $column_max 0 [get_ports col_*]
output_budget $core $isp_max    0 [get_ports isp_*]

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

input_budget  $ring 4000 0 [get_ports ring_in_*]
output_budget $ring 4000 0 [get_ports ring_out_*]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The tester gets the ring's 4 ns each way in shift and capture. In the
# functional modes the scan ports carry no test data.
set fifth [expr {[clock_period $core] / 5}]
if {$::sdc_mode in {shift capture}} {
    input_budget  $core 4000 0 [get_ports scan_in*]
    output_budget $core 4000 0 [get_ports scan_out*]
} else {
    input_budget  $core $fifth 0 [get_ports scan_in*]

    # Until the chains are stitched, scan_out is tied low and takes a fifth
    # of the period like scan_in.
    if {![llength [get_cells -quiet scan_lockup_*]]} {
        output_budget $core $fifth 0 [get_ports scan_out*]
    } else {
        # The chain ends toggle with core and ring data while nobody samples
        # scan_out, so it is bounded like an asynchronous output.
        set_max_delay -ignore_clock_latency [clock_period $core] -to [get_ports scan_out*]
        set_false_path -hold                                     -to [get_ports scan_out*]
    }
}

input_budget $core $fifth 0 [get_ports {scan_en scan_mode}]
