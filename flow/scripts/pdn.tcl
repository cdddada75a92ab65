# ============================================================================
# pdn.tcl : supply nets and power grid
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 4_pins

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

source [file join $project flow $level pdn.tcl]

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 5_pdn
