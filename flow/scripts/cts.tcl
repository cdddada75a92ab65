# ============================================================================
# cts.tcl : clock trees below each mux, then timing repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corners 9_place

# The tree builder copies a clock gating cell whose sinks lie far apart, and
# the ring scan mux counts as one. Its copy at the far end of the strip
# drove the ring output registers without a tree, with 3 ns of input slew
# (run T12). A copy of any clock mux cell therefore stops the stage.
proc check_mux_copies {label} {
  foreach inst [[block] getInsts] {
    if {[regexp {^clone_\d+_(u_clock_mux/.*)$} [$inst getName]]} {
      error "$label: [$inst getName] copies a clock mux cell"
    }
  }
}

# The top first builds its clock trunks to every level's tap.
if {$level eq "greiz_cdp"} {
  source [file join [file dirname [info script]] cts_trunks.tcl]
}

read_constraints flow
apply_dont_use
apply_routing_layers

# scan_en is static in every sign-off mode, and in the flow mode its fanout
# of every scan flop would read as a setup miss. Its hold and the shift
# paths through SI stay timed.
set_false_path -setup -from [get_ports scan_en]

# The platform estimates clock wires at 51 ohm/um, M5 has 19.
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Clock network by query
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets and sinks below a net, through buffers, inverters and, with gates
# set, clock gates. Sinks are register and macro clock pins, so the tree
# builder's dummy loads are left out.
proc clock_cone {net {through_gates 1}} {
  set pattern [expr {$through_gates ? {^(BUF|INV|ICG)} : {^(BUF|INV)}}]
  set nets [list $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp $pattern [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [clock_cone [$output getNet] $through_gates] below_nets below_sinks
          lappend nets {*}$below_nets
          lappend sinks {*}$below_sinks
        }
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return [list $nets $sinks]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A buffer at x, y (dbu) between a net and some of its loads, which move
# to a new net of its own.
proc insert_clock_buffer {net loads master name x y} {
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create [block] ${name}_net]
  $inner setSigType [$net getSigType]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  return $buffer
}

proc remove_clock_buffer {buffer} {
  set net [[$buffer findITerm A] getNet]
  set inner [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$inner getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $inner
  foreach iterm $loads {
    $iterm connect $net
  }
}

proc center_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net_of {inst_name pin} {
  return [[[[block] findInst $inst_name] findITerm $pin] getNet]
}

# Mean, earliest and latest rising arrival at the sinks, at the slow corner.
proc sink_arrivals {sinks} {
  set sum 0.0
  set early 1e9
  set late -1e9
  foreach iterm $sinks {
    set arrival [get_property [get_pins [iterm_name $iterm]] arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list [expr {$sum / [llength $sinks]}] $early $late]
}

# ----------------------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------------------

# Synthesis maps the register clock gates to RVT. They sit in the tree.
set gates 0
foreach inst [[block] getInsts] {
  if {[regexp {^(ICGx\d+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> stem]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
    incr gates
  }
}
puts "clock gates to SLVT: $gates"

# A clock port that reaches a register or a clock gate directly gets a
# buffer, so that no port meets logic unbuffered. The top's trunks already
# buffer its ports.
foreach name {clk_fast clk_std scan_clk ring_clk} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads]} {
    lassign [center_of [lindex [$bterm getBPins] 0]] x y
    insert_clock_buffer $net $loads $port_buffer ${name}_port_buffer $x $y
    puts "port buffer on $name for [llength $loads] pins"
  }
}

# Shift crossings: see the level's settings.
set crossing_buffers 0
foreach pin [get_pins $shift_hold_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [center_of $iterm] x y
  insert_clock_buffer [$iterm getNet] [list $iterm] $shift_hold_buffer shift_hold_$crossing_buffers $x $y
  incr crossing_buffers
}
puts "shift crossing buffers: $crossing_buffers"
detailed_placement

# ----------------------------------------------------------------------------
# Trees below the core and ring muxes
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. Their clock pins leave the net here and join
# the register tree afterwards.
set sram_pins {}
foreach master $sram_masters {
  foreach inst [instances_of $master] {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}

set core_net [output_net_of u_clock_mux/u_combine Y]
set ring_net [output_net_of u_clock_mux/u_ring_mux Y]

# At the top a buffer at the ring scan mux takes all its loads, and the tree
# is built below the buffer, so the builder finds no gating cell to copy.
if {[info exists ring_root_buffer]} {
  set loads {}
  foreach iterm [$ring_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [center_of [[block] findInst u_clock_mux/u_ring_mux]] x y
  set root [insert_clock_buffer $ring_net $loads $ring_root_buffer ring_root $x $y]
  set ring_net [[$root findITerm Y] getNet]
  detailed_placement
  puts "ring root buffer $ring_root_buffer for [llength $loads] loads"
}
set tree_nets {}
foreach net [list $core_net $ring_net] {
  foreach below [lindex [clock_cone $net] 0] {
    lappend tree_nets [$below getName]
  }
}
puts "tree nets: [llength $tree_nets]"

# Gated nets are listed too, since a net left off the list gets no tree.
# With two corners loaded the builder finds no layout for its dummy load
# cell (CTS-0118), so it balances without them.
clock_tree_synthesis \
  -root_buf                     $clock_root_buffer \
  -buf_list                     $clock_buffers \
  -clk_nets                     $tree_nets \
  -sink_clustering_enable \
  -sink_clustering_size         $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -repair_clock_nets \
  -dont_use_dummy_load
check_mux_copies "after the trees"

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a leaf buffer of its own beside its clock pin, a copy of
# the nearest register leaf buffer fed from the same net, so it sits at the
# registers' depth without a long leaf wire.
set leaf_drivers {}
foreach net [lindex [clock_cone $core_net 0] 0] {
  foreach iterm [$net getITerms] {
    if {[regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      set driver [driver_of $net]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend leaf_drivers [$driver getInst]
      }
      break
    }
  }
}
set index 0
foreach pin $sram_pins {
  lassign [center_of $pin] x y
  set nearest NULL
  set distance 1e12
  foreach driver $leaf_drivers {
    lassign [center_of $driver] driver_x driver_y
    set d [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$d < $distance} {
      set nearest $driver
      set distance $d
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create [block] [$nearest getMaster] sram_clock_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create [block] sram_clock_${index}_net]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  puts [format "%s on its own %s from %s, nearest leaf buffer %.1f um away" [iterm_name $pin] \
    [[$nearest getMaster] getName] [$feed getName] [microns $distance]]
  incr index
}

detailed_placement

# ----------------------------------------------------------------------------
# Ring tree to the core tree's latency
# ----------------------------------------------------------------------------

# In shift the ring and core registers of a level both run on scan_clk, so
# the ring tree's root is delayed by buffers at the mux output until its
# mean arrival meets the core tree's.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set core_sinks [lindex [clock_cone $core_net] 1]
set ring_sinks [lindex [clock_cone $ring_net] 1]
lassign [sink_arrivals $core_sinks] core_mean core_early core_late
lassign [sink_arrivals $ring_sinks] ring_mean ring_early ring_late
puts [format "core tree mean %.1f ps, ring tree mean %.1f ps" $core_mean $ring_mean]

set added 0
while {abs($core_mean - $ring_mean) > $ring_tolerance && $ring_mean < $core_mean && $added < 40} {
  set mux_output [output_net_of u_clock_mux/u_ring_mux Y]
  set loads {}
  foreach iterm [$mux_output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [center_of [[block] findInst u_clock_mux/u_ring_mux]] x y
  set trials {}
  foreach master $delay_buffers {
    set buffer [insert_clock_buffer $mux_output $loads $master ring_delay_$added $x $y]
    estimate_parasitics -placement
    lappend trials [list $master [lindex [sink_arrivals $ring_sinks] 0]]
    remove_clock_buffer $buffer
  }
  set fitting {}
  foreach trial $trials {
    if {[lindex $trial 1] <= $core_mean + $ring_tolerance} {
      lappend fitting $trial
    }
  }
  if {![llength $fitting]} {
    break
  }
  insert_clock_buffer $mux_output $loads [lindex [lsort -real -index 1 $fitting] end 0] ring_delay_$added $x $y
  estimate_parasitics -placement
  set ring_mean [lindex [sink_arrivals $ring_sinks] 0]
  incr added
}
puts [format "ring delay buffers %d, ring tree mean %.1f ps against %.1f ps" $added $ring_mean $core_mean]
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair on the built tree
# ----------------------------------------------------------------------------

# The constraints are read again with the tree built, so the port budgets
# count from the registers' mean clock arrival.
read_constraints flow
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
report_corners "tree built"

repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
check_mux_copies "after repair"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "repaired"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

lassign [sink_arrivals $core_sinks] core_mean core_early core_late
lassign [sink_arrivals $ring_sinks] ring_mean ring_early ring_late
set mux [get_property [get_pins u_clock_mux/u_combine/Y] arrival_max_rise]
puts [format "core tree: mux output %.1f ps, sinks %.1f to %.1f ps, mean %.1f ps, spread %.1f ps over %d pins" \
  $mux $core_early $core_late $core_mean [expr {$core_late - $core_early}] [llength $core_sinks]]
puts [format "ring tree: sinks %.1f to %.1f ps, mean %.1f ps over %d pins" \
  $ring_early $ring_late $ring_mean [llength $ring_sinks]]

# Clock-pin slew against the specification's 60 ps, read at the slow corner
set clock_pins [all_registers -clock_pins]
foreach master $sram_masters {
  foreach inst [instances_of $master] {
    lappend clock_pins [get_pins [$inst getName]/clk]
  }
}
set slow_pins {}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > 60.0} {
    lappend slow_pins [list [get_full_name $pin] $slew]
  }
}
puts [format "clock pins over 60 ps at the slow corner: %d" [llength $slow_pins]]
foreach entry [lrange [lsort -real -decreasing -index 1 $slow_pins] 0 9] {
  puts [format "  %s %.1f ps" {*}$entry]
}
report_clock_latency
report_design_area

save_stage 10_cts
