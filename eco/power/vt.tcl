# ============================================================================
# vt.tcl : threshold swaps on the routed partition, with no new routing
# ============================================================================

# The first sign-off of R6 missed setup on one output by a few ps:
#   output_setup/shift/SS: -4.5 ps, u_ring_node/ring_out_data[17]$_SDFF_PN0_/QN to ring_out_data[17]
#   output_setup/fast/SS and standard/SS: -2.0 ps, the same path
# (release 1.1: +1.1 ps in shift and +4.2 ps in the functional modes; every
# net is routed again, which moved it). The path runs through two RVT hold
# buffers and an RVT inverter: hold1674 (61 ps at SS), _336_ (38 ps) and
# hold1675 (39 ps). Each is swapped for its SLVT twin, which has the same
# footprint and pins, so the routing stands; the path's hold at FF was
# +30 ps or more. The finish stage extracts the layout again.

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]

read_db [stage_db $::env(STAGE_FROM)]

set swaps {
  u_ring_node/hold1674 BUFx2_ASAP7_75t_R  BUFx2_ASAP7_75t_SL
  u_ring_node/_336_    INVx1_ASAP7_75t_R  INVx1_ASAP7_75t_SL
  hold1675             BUFx2_ASAP7_75t_R  BUFx2_ASAP7_75t_SL
}
foreach {name from to} $swaps {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in [stage_db $::env(STAGE_FROM)]"
  }
  set master [$inst getMaster]
  if {[$master getName] ne $from} {
    error "$name is [$master getName], not $from"
  }
  set target [[ord::get_db] findMaster $to]
  if {[$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} {
    error "$to has another footprint than $from"
  }
  $inst swapMaster $target
  puts "$name: $from to $to"
}
save_stage $::env(STAGE_TO)
