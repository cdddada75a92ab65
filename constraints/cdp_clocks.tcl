# ============================================================================
# cdp_clocks.tcl : clocks and uncertainty, both levels
# ============================================================================

# Source clocks
create_clock -name clk_fast -period 1000  [get_ports clk_fast]
create_clock -name clk_std  -period 1250  [get_ports clk_std]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Uncertainty, 3% of the period for setup
set ::sdc_setup_uncertainty [dict create \
    clk_fast 30                          \
    clk_std  37.5                        \
    ring_clk 300                         \
    scan_clk 300                         ]

# The timing views leave uncertainty out, because the top applies its own to
# every path that ends on their arcs.
if {$::sdc_mode ne "views"} {
    dict for {clock margin} $::sdc_setup_uncertainty {
        set_clock_uncertainty -setup $margin [get_clocks $clock]
    }
    set_clock_uncertainty -hold 8 [all_clocks]
}

# Propagated after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
