# ============================================================================
# resize.tcl : core clock mux sizes for a wider low phase
# ============================================================================

# The OR3's rise is slower than its fall, so it narrows clk_fast's low phase
# by about 20 ps at SS, and the mux outputs had 452 to 458 ps against 450.
# OR3x1 with ICGx2 gates widens the low phase by 5 to 6 ps at SS, while
# insertion, skew and hold stay within their limits. The sizes are changed
# before the ring tree is matched, since the core tree's mean moves too.
foreach {name master} {
  u_clock_mux/u_combine          OR3x1_ASAP7_75t_SL
  u_clock_mux/u_gate_fast/u_cell ICGx2_ASAP7_75t_SL
  u_clock_mux/u_gate_std/u_cell  ICGx2_ASAP7_75t_SL
  u_clock_mux/u_gate_scan/u_cell ICGx2_ASAP7_75t_SL
} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  set old [[$inst getMaster] getName]
  set old_width [[$inst getMaster] getWidth]
  $inst swapMaster [[ord::get_db] findMaster $master]
  foreach iterm [$inst getITerms] {
    mark_touched [$iterm getNet]
  }
  if {[[$inst getMaster] getWidth] > $old_width} {
    lassign [center_of $inst] x y
    open_window $x $y [list $inst]
    place_beside $inst
  }
  puts "$name $old to $master"
}
