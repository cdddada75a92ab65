# ============================================================================
# cdp_channel_ports.tcl : partition port budgets
# ============================================================================

set core $::sdc_core_clock
set ring $::sdc_ring_clock

# A hop between neighbours leaves the sender 300 ps from its mean clock
# arrival to its pin, and the receiver takes 400 ps, which adds the channel
# wire and 80 ps of skew between the neighbours. The sender holds the word
# for those 80 ps after its mean clock arrival.
set sender   300
set receiver 400
set hold     80
set core_out [expr {[clock_period $core] - [dict get $::sdc_setup_uncertainty $core] - $sender}]
set ring_out [expr {[clock_period $ring] - [dict get $::sdc_setup_uncertainty $ring] - $sender}]

# ----------------------------------------------------------------------------
# Column bus and ISP
# ----------------------------------------------------------------------------

# The top's figures plus 60 ps for its wiring between the ports and the
# partition's pins. Shift and capture reuse the fast figures on scan_clk.
switch $::sdc_mode {
    standard { set column_max 660 ; set isp_max 620 }
    default  { set column_max 560 ; set isp_max 510 }
}

input_budget  $core $column_max 0 [get_ports col_*]
output_budget $core $isp_max    0 [get_ports isp_*]

# ----------------------------------------------------------------------------
# Load and tap chains
# ----------------------------------------------------------------------------

input_budget  $core $receiver 0      [get_ports {load_in_* tap_in_*}]
output_budget $core $core_out -$hold [get_ports {load_out_* tap_out_*}]

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

input_budget  $ring $receiver 0      [get_ports ring_in_*]
output_budget $ring $ring_out -$hold [get_ports ring_out_*]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# In shift every chain ends on a lockup latch that opens at the falling
# edge, so the sender's and receiver's shares count from half a period.
# Capture keeps these figures. In the functional modes the scan ports carry
# no test data.
set fifth [expr {[clock_period $core] / 5}]
if {$::sdc_mode in {shift capture}} {
    set half [expr {[clock_period $core] / 2}]
    set scan_out [expr {$half - [dict get $::sdc_setup_uncertainty $core] - $sender}]
    input_budget  $core [expr {$half + $receiver}] 0      [get_ports scan_in*]
    output_budget $core $scan_out                  -$hold [get_ports scan_out*]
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
