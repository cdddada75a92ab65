# ============================================================================
# pdn.tcl : top grid on M1 to M7, joining the partitions from M7
# ============================================================================

# Vias between M6 and M7 at the default pitch break the V6 spacing rule, so
# every M6 to M7 connection gets its own cut pitch.
set v6_cut_pitch {0.34 0.08}

define_pdn_grid -name core -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 5.4  -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Partitions bring their supply pins up on M6. The top's M7 straps cross
# them and drop vias onto those pins. The M7 pitch is that of the M6 straps
# below, which halves the current through each via stack into a partition.
define_pdn_grid -name partitions -voltage_domains {CORE} -macro -cells cdp_channel
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Upright histogram banks keep their M4 straps horizontal, so the core's M5
# straps cross them and the banks need only the vias.
define_pdn_grid -name histogram -voltage_domains {CORE} -macro -cells $hist_master \
  -orient {R0 MY} -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid histogram -layers {M4 M5}
