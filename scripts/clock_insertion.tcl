# ============================================================================
# clock_insertion.tcl : clock arrival at every tree sink by level
# ============================================================================

# Register and SRAM clock pins
set sinks [all_registers -clock_pins]

# ----------------------------------------------------------------------------
# Arrival of each sink
# ----------------------------------------------------------------------------

# The late arrival gives the insertion delay, and the middle of the early
# and late arrivals gives the skew and the mean, so that the derates do not
# count as skew.
set arrivals {}
set unclocked 0
foreach pin $sinks {
  set name [get_full_name $pin]

  # The mux's own synchronizers and latch are clocked ahead of the mux.
  if {[string match *u_clock_mux/* $name]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    incr unclocked
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    incr unclocked
    continue
  }
  set copy top
  regexp {^(u_channel[0-9]+)/} $name -> copy
  if {$flat_level eq "cdp_channel"} {
    set copy cdp_channel
  }
  dict lappend arrivals [list $copy $clock] [list $late [expr {($late + $early) / 2.0}] $name]
}

# ----------------------------------------------------------------------------
# Figures by level and clock
# ----------------------------------------------------------------------------

puts $summary "clock $mode unclocked $unclocked"
foreach key [lsort [dict keys $arrivals]] {
  lassign $key copy clock
  set list [dict get $arrivals $key]
  set latest  [lindex [lsort -real -index 0 -decreasing $list] 0]
  set middles [lsort -real -index 1 $list]
  set spread  [expr {[lindex $middles end 1] - [lindex $middles 0 1]}]
  set sum 0.0
  foreach entry $list {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [llength $list]}]
  set line [format "clock %s %s %s sinks %d insertion %.1f skew %.1f mean %.1f latest %s" \
    $mode $copy $clock [llength $list] [lindex $latest 0] $spread $mean [lindex $latest 2]]
  puts $summary $line
  puts $line
}
