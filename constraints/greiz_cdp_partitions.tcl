# ============================================================================
# greiz_cdp_partitions.tcl : partition pins held in each mode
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
    shift -
    capture {
        # scan_clk passes to the core and to the ring side
        set_case_analysis 0 [get_pins u_channel*/clk_fast]
        set_case_analysis 0 [get_pins u_channel*/clk_std]
        set_case_analysis 0 [get_pins u_channel*/ring_clk]
    }
}

# ----------------------------------------------------------------------------
# Partition scan inputs while scan_en is 0
# ----------------------------------------------------------------------------

# Each partition's scan_en pin is at 0, so its chains do not take scan_in.
# The view's checks there, which know nothing of scan_en, are disabled.
if {$::sdc_mode in {fast standard capture}} {
    foreach enable [get_pins u_channel*/scan_en] {
        if {[sta::pin_sim_logic_value $enable] ne "0"} {
            error "[get_full_name $enable] is not held at 0"
        }
    }
    foreach input [get_pins u_channel*/scan_in*] {
        set_disable_timing -to [file tail [get_full_name $input]] [get_cells -of_objects $input]
    }
}
