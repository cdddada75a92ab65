# ============================================================================
# chains.tcl : scan chains stitched by location with lockup latches
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 7_global_place

set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
  set net_name $name
  set suffix 0
  while {[[block] findNet $net_name] ne "NULL"} {
    set net_name "${name}_[incr suffix]"
  }
  return [odb::dbNet_create [block] $net_name]
}

# The clock root of a register: the first driver of its clock, upstream of
# clock gates and buffers. The core and the ring side of a level have
# different roots.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$cell getName]
    }
  }
}

# A chain must not end on the first stage of a synchronizer, whose input
# comes from another clock.
proc synchronizer_first_stage {inst} {
  return [string match *u_stage1 [$inst getName]]
}

# ----------------------------------------------------------------------------
# Scan flops by band
# ----------------------------------------------------------------------------

set flops {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    lappend flops [list $inst $x $y [clock_root $inst]]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "only $count scan flops for $scan_chains chains"
}

# Chain i takes the i-th band of flops from the south. Inside a band the
# flops of one clock root run west to east, and the roots follow the order
# of scan_root_order, then any others from the west, so a chain changes
# clock at most once per root.
set by_height [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {($count * $chain) / $scan_chains}]
  set last  [expr {($count * ($chain + 1)) / $scan_chains - 1}]
  set band  [lrange $by_height $first $last]

  set roots {}
  foreach flop $band {
    dict lappend roots [lindex $flop 3] $flop
  }
  set root_order {}
  dict for {root members} $roots {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 1]
    }
    lappend root_order [list $root [expr {$sum / [llength $members]}]]
  }
  set ranked {}
  foreach entry $root_order {
    set rank [lsearch -exact $scan_root_order [lindex $entry 0]]
    if {$rank < 0} {
      set rank [llength $scan_root_order]
    }
    lappend ranked [list {*}$entry $rank]
  }
  set ordered {}
  foreach entry [lsort -integer -index 2 [lsort -integer -index 1 $ranked]] {
    foreach flop [lsort -integer -index 1 [dict get $roots [lindex $entry 0]]] {
      lappend ordered $flop
    }
  }

  # Move a synchronizer's first stage away from the end of the chain.
  set end [expr {[llength $ordered] - 1}]
  while {$end > 0 && [synchronizer_first_stage [lindex $ordered $end 0]]} {
    set ordered [linsert [lreplace $ordered $end $end] 0 [lindex $ordered $end]]
  }
  lappend chains $ordered
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# A lockup latch follows the last flop of each clock root in a chain. It is
# clocked by that flop's clock and opens on the low phase, so the next
# register, on a clock that may arrive later, still takes the old bit.
proc add_lockup {after name} {
  global lockup_master
  set flop [lindex $after 0]
  set latch [odb::dbInst_create [block] $lockup_master $name]
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set data [[$flop findITerm QN] getNet]
  if {$data eq "NULL"} {
    set data [new_net ${name}_d]
    [$flop findITerm QN] connect $data
  }
  [$latch findITerm D] connect $data
  lassign [center $flop] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# Chain ends: the level's own scan ports, and for the top the first
# partition's scan inputs, which the chains now drive through the latch.
proc chain_source {chain} {
  set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_in\[$chain\]"]
    [[block] findBTerm "scan_in\[$chain\]"] connect $net
  }
  return $net
}

# The RTL ties each partition scan output low. Once the port leaves that
# net, the net and its buffer and tie cell are removed, or the netlist
# writer would give the port a second driver under the net's name.
proc remove_dead_cone {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_cone $input
  }
}

proc connect_chain_sink {chain net} {
  global level
  if {$level eq "cdp_channel"} {
    set bterm [[block] findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$tied ne "NULL"} {
      remove_dead_cone $tied
    }
  } else {
    set iterm [[[block] findInst u_channel0] findITerm "scan_in\[$chain\]"]
    $iterm disconnect
    $iterm connect $net
  }
}

set latches 0
set report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set ordered [lindex $chains $chain]
  set previous_net [chain_source $chain]
  set previous {}
  set segment 0
  foreach flop $ordered {
    if {$previous ne {} && [lindex $previous 3] ne [lindex $flop 3]} {
      set latch [add_lockup $previous "scan_lockup_${chain}_$segment"]
      set previous_net [new_net "scan_link_${chain}_$segment"]
      [$latch findITerm Q] connect $previous_net
      incr segment
      incr latches
    }
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [new_net "scan_link_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous_net
    }
    set previous $flop
  }
  set latch [add_lockup $previous "scan_lockup_${chain}_end"]
  set out_net [new_net "scan_chain_out_$chain"]
  [$latch findITerm Q] connect $out_net
  connect_chain_sink $chain $out_net
  incr latches
  set roots_seen {}
  foreach flop $ordered {
    if {[lindex $flop 3] ni $roots_seen} {
      lappend roots_seen [lindex $flop 3]
    }
  }
  lappend report [format "chain %d: %d flops, roots %s, ends on %s" \
    $chain [llength $ordered] [join $roots_seen " then "] [[lindex $previous 0] getName]]
}

remove_idle_ties

foreach line $report {
  puts $line
}
puts "scan: $count flops on $scan_chains chains, $latches lockup latches"

# The chain order is written out for the shift simulation.
set handle [open [file join $build scan_chains.txt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach flop [lindex $chains $chain] {
    puts $handle "$chain [[lindex $flop 0] getName]"
  }
}
close $handle

global_connect
save_stage 8_chains
