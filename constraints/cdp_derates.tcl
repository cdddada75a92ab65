# ============================================================================
# cdp_derates.tcl : on-chip variation derates
# ============================================================================

# Cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM macros
# The fakeram views exist only at the typical corner, so they carry 10% on
# their delays and on their setup checks. An early check derate would shorten
# their hold requirement and is left out.
foreach macro $::sdc_typical_macros {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_check [get_lib_cells */$macro]
}
