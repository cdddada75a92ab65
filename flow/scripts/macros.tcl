# ============================================================================
# macros.tcl : macro placement, row cuts and well taps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 2_floorplan

source [file join $project flow $level macros.tcl]

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------

# Rows narrower than 14 um beside a macro would get no tap, so they are cut
# away with the halo.
tapcell \
  -distance       $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   $macro_halo_x \
  -halo_width_y   $macro_halo_y \
  -row_min_width  14

save_stage 3_macros
