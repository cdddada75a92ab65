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
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Partitions bring their supply pins up on M6. The top's M7 straps cross
# them and drop vias onto those pins.
define_pdn_grid -name partitions -voltage_domains {CORE} -macro -cells cdp_channel
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Turned histogram SRAMs have their M4 straps upright, parallel to M5, so
# they get horizontal M6 straps of their own, joined to the M4 straps by
# stacked vias and to M7 above.
#
# pdngen turns the halo with the macro, so its x value would land on the
# banks' long edges and keep the core M5 straps off the rows beside them.
# The halo is therefore the rows' own cut, macro_halo_y, on every side.
define_pdn_grid -name histogram -voltage_domains {CORE} -macro -cells $hist_master \
  -orient {R90 R270 MXR90 MYR90} -halo [lrepeat 4 $macro_halo_y]
add_pdn_stripe -grid histogram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_connect -grid histogram -layers {M4 M6}
add_pdn_connect -grid histogram -layers {M6 M7} -cut_pitch $v6_cut_pitch
