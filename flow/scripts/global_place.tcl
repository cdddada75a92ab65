# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 6_scan
read_constraints flow
apply_dont_use
apply_routing_layers

global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density

# The top's ring output registers are drawn to their ports at the east end,
# 600 um from the rest of the top's ring tree, which would then span the
# strip and add its length to their clock insertion. They are moved beside
# the ring node, and repair buffers their wires to P3 and to the ports.
if {[info exists register_anchors]} {
  foreach {pattern unit} $register_anchors {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [[block] getInsts] {
      if {[string match $unit/* [$inst getName]]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count == 0} {
      error "no cells of $unit to stand $pattern beside"
    }
    set moved 0
    foreach inst [[block] getInsts] {
      if {[string match $pattern [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
        incr moved
      }
    }
    puts [format "%d registers %s moved beside %s at %.1f %.1f um" $moved $pattern $unit \
      [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
  }
  detailed_placement
}

save_stage 7_global_place
