# ============================================================================
# cdp_environment.tcl : port drivers and loads
# ============================================================================

set port_driver BUFx4_ASAP7_75t_R
set port_load   $::sdc_port_load

# Drivers, clocks included
# Timing views are written without a driver (the views mode, or SDC_NO_DRIVER
# set to 1 in the environment), because the view would add the driver's delay
# to every arc and the top drives the pins itself.
set no_driver [expr {[info exists ::env(SDC_NO_DRIVER)] && $::env(SDC_NO_DRIVER) eq "1"}]
if {$::sdc_mode ne "views" && !$no_driver} {
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}

# Loads
set_load $port_load [all_outputs]
