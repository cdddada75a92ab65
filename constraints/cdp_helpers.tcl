# ============================================================================
# cdp_helpers.tcl : name lookup, mode clocks and budget procedures
# ============================================================================

source /opt/signoff/sdc.tcl

# Clocks that run the core and the ring side in each mode
switch $::sdc_mode {
    fast     { set ::sdc_core_clock clk_fast ; set ::sdc_ring_clock ring_clk }
    flow     { set ::sdc_core_clock clk_fast ; set ::sdc_ring_clock ring_clk }
    standard { set ::sdc_core_clock clk_std  ; set ::sdc_ring_clock ring_clk }
    shift    { set ::sdc_core_clock scan_clk ; set ::sdc_ring_clock scan_clk }
    capture  { set ::sdc_core_clock scan_clk ; set ::sdc_ring_clock scan_clk }
    views    { set ::sdc_core_clock clk_fast ; set ::sdc_ring_clock ring_clk }
    default  { error "unknown constraint mode $::sdc_mode" }
}

# A flattened netlist keeps the module path in the instance name, joined by
# dots, and a hierarchical one joins it by slashes. Either form is taken, and
# a path that matches neither stops the read.
proc leaf_pins {path} {
    set pins [get_pins -quiet $path]
    if {![llength $pins]} {
        set flat [string map {/ .} [file dirname $path]]/[file tail $path]
        set pins [get_pins -quiet $flat]
    }
    if {![llength $pins]} {
        error "no pin matches $path"
    }
    return $pins
}

# Scan flops, once the case analysis is seen to hold every SE pin at 0
proc idle_scan_flops {} {
    set inputs [get_pins -quiet -of_objects [all_registers -cells] -filter "lib_pin_name == SI"]
    if {![llength $inputs]} {
        return {}
    }
    set flops [get_cells -of_objects $inputs]
    foreach enable [get_pins -of_objects $flops -filter "lib_pin_name == SE"] {
        if {[sta::pin_sim_logic_value $enable] ne "0"} {
            error "[get_full_name $enable] is not held at 0"
        }
    }
    return $flops
}

proc clock_period {clock} {
    return [get_property [get_clocks $clock] period]
}

# Budgets count from the mean clock arrival at the port registers.
proc input_budget {clock max min ports} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $max $ports
    set_input_delay {*}$outside -min $min $ports
}

proc output_budget {clock max min ports} {
    set outside [at_mean_arrival $clock]
    set_output_delay {*}$outside -max $max $ports
    set_output_delay {*}$outside -min $min $ports
}
