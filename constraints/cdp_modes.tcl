# ============================================================================
# cdp_modes.tcl : clock mux and test settings of each mode
# ============================================================================

# The enable of the selected mux input is never held. An ICG whose ENA is
# held at 1 passes no rising edge in the timer, which would leave the core
# untimed. The timing views hold nothing, so that their arcs cover every
# mode, and the top picks the mode at the partitions' clock pins.

# ----------------------------------------------------------------------------
# Core clock mux
# ----------------------------------------------------------------------------

set combine u_clock_mux/u_combine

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
    shift -
    capture {
        # Both PLL gates closed, the mux passes scan_clk
        set_case_analysis 0 [leaf_pins u_clock_mux/u_gate_fast/u_cell/ENA]
        set_case_analysis 0 [leaf_pins u_clock_mux/u_gate_std/u_cell/ENA]
    }
}

# The timer's clock network ignores constants, so check_setup would still see
# the closed gates' clocks behind the OR cell, whose inputs from them are
# disabled as well. The flow mode, from which the tree is built, keeps the
# case analysis alone.
switch $::sdc_mode {
    fast {
        set_disable_timing [leaf_pins $combine/B]
        set_disable_timing [leaf_pins $combine/C]
    }
    standard {
        set_disable_timing [leaf_pins $combine/A]
        set_disable_timing [leaf_pins $combine/C]
    }
    shift -
    capture {
        set_disable_timing [leaf_pins $combine/A]
        set_disable_timing [leaf_pins $combine/B]
    }
}

# ----------------------------------------------------------------------------
# Test controls and ring clock mux
# ----------------------------------------------------------------------------

switch $::sdc_mode {
    fast -
    standard {
        # Functional modes: the ring mux passes ring_clk, chains are idle
        set_case_analysis 0 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]

        # scan_mode is held at 0, so the ring mux does not pass scan_clk. Its
        # scan_clk input is disabled for check_setup, as at the OR cell.
        set_disable_timing [leaf_pins u_clock_mux/u_ring_mux/A1]
    }
    shift {
        # Shift: the ring mux passes scan_clk, every chain shifts
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 1 [get_ports scan_en]

        # scan_mode is held at 1, so the ring mux does not pass ring_clk. Its
        # ring_clk input is disabled for check_setup, as at the OR cell.
        set_disable_timing [leaf_pins u_clock_mux/u_ring_mux/B1]
    }
    capture {
        # Capture: scan_clk runs the core and the ring side, chains are idle
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 0 [get_ports scan_en]

        # scan_mode is held at 1, so the ring mux does not pass ring_clk. Its
        # ring_clk input is disabled for check_setup, as at the OR cell.
        set_disable_timing [leaf_pins u_clock_mux/u_ring_mux/B1]
    }
    flow {
        # scan_mode is static and functional. scan_en is left free, so that
        # placement and the tree repair hold on the shift paths as well.
        set_case_analysis 0 [get_ports scan_mode]
    }
}

# ----------------------------------------------------------------------------
# Scan inputs while scan_en is 0
# ----------------------------------------------------------------------------

# scan_en is held at 0, so no scan flop selects its SI pin, and the kit's SI
# checks, which are not conditioned on SE, are disabled. The read stops if a
# scan flop's SE pin is not at 0.
if {$::sdc_mode in {fast standard capture}} {
    set idle_flops [idle_scan_flops]
    if {[llength $idle_flops]} {
        set_disable_timing -to SI $idle_flops
    }
}
