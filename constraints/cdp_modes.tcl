# ============================================================================
# cdp_modes.tcl : clock mux and test settings of each mode
# ============================================================================

# The enable of the selected mux input is never held. An ICG whose ENA is
# held at 1 passes no rising edge in the timer, which would leave the core
# untimed. The timing views hold nothing, so that their arcs cover every
# mode, and the top picks the mode at the partitions' clock pins.

switch $::sdc_mode {
    fast -
    flow {
        # clk_std and scan_clk gates closed, the mux passes clk_fast
        set_case_analysis 0 [leaf_pins u_clock_mux/u_gate_std/u_cell/ENA]
        set_case_analysis 0 [leaf_pins u_clock_mux/u_gate_scan/u_cell/ENA]
    }
    standard {
        # clk_fast and scan_clk gates closed, the mux passes clk_std
        set_case_analysis 0 [leaf_pins u_clock_mux/u_gate_fast/u_cell/ENA]
        set_case_analysis 0 [leaf_pins u_clock_mux/u_gate_scan/u_cell/ENA]
    }
    shift {
        # Both PLL gates closed, the mux passes scan_clk
        set_case_analysis 0 [leaf_pins u_clock_mux/u_gate_fast/u_cell/ENA]
        set_case_analysis 0 [leaf_pins u_clock_mux/u_gate_std/u_cell/ENA]
    }
}

switch $::sdc_mode {
    fast -
    standard {
        # Functional modes: the ring mux passes ring_clk, chains are idle
        set_case_analysis 0 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Shift: the ring mux passes scan_clk, every chain shifts
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    flow {
        # scan_mode is static and functional. scan_en is left free, so that
        # placement and the tree repair hold on the shift paths as well.
        set_case_analysis 0 [get_ports scan_mode]
    }
}
