# ============================================================================
# pdn.tcl : partition grid on M1 to M6, supply pins on M6
# ============================================================================

define_pdn_grid -name core -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Upright banks keep their M4 straps horizontal, so the core's M5 straps
# cross them and the banks need only the vias.
define_pdn_grid -name banks -voltage_domains {CORE} -macro -cells $bank_master \
  -orient {R0 R180 MX MY} -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid banks -layers {M4 M5}
