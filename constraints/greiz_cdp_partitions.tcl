# ============================================================================
# greiz_cdp_partitions.tcl : partition clock pins in each mode
# ============================================================================

# Every partition's own mux runs in the top's mode, but its timing view is
# written with the mux free and so has arcs from all four clock pins. The
# clocks that the partitions' muxes do not pass in this mode are held at
# their pins, which leaves the arcs of the mode alone.
switch $::sdc_mode {
    fast -
    flow {
        # clk_fast and ring_clk pass
        set_case_analysis 0 [get_pins u_channel*/clk_std]
        set_case_analysis 0 [get_pins u_channel*/scan_clk]
    }
    standard {
        # clk_std and ring_clk pass
        set_case_analysis 0 [get_pins u_channel*/clk_fast]
        set_case_analysis 0 [get_pins u_channel*/scan_clk]
    }
    shift {
        # scan_clk passes to the core and to the ring side
        set_case_analysis 0 [get_pins u_channel*/clk_fast]
        set_case_analysis 0 [get_pins u_channel*/clk_std]
        set_case_analysis 0 [get_pins u_channel*/ring_clk]
    }
}
