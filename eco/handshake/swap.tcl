# ============================================================================
# swap.tcl : ring node busy handshake and CAL_STATUS read by hand
# ============================================================================

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
source [file join [file dirname [info script]] .. .. flow scripts corners.tcl]
source [file join [file dirname [info script]] .. ring_mux eco_common.tcl]
source [file join $build handshake_registers.tcl]

open_corners [file join $::env(RELEASE_BUILD) 12_final]

# The release 1.2 database still carries the power ECO's marks. They are
# cleared, so that this ECO locks, repairs and counts only its own.
set cleared 0
foreach object [concat [[block] getInsts] [[block] getNets]] {
  foreach mark {eco_new eco_touched} {
    set property [odb::dbIntProperty_find $object $mark]
    if {$property ne "NULL"} {
      odb::dbProperty_destroy $property
      incr cleared
    }
  }
}
puts "marks of the earlier ECO cleared: $cleared"

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the release database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}

# Verilog gives cells and nets one namespace, so a new net never takes the
# name of a cell.
proc new_net {name} {
  set net_name $name
  set suffix 0
  while {[[block] findNet $net_name] ne "NULL" || [[block] findInst $net_name] ne "NULL"} {
    set net_name "${name}_[incr suffix]"
  }
  set net [odb::dbNet_create [block] $net_name]
  mark_touched $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark_touched $old
    $iterm disconnect
  }
  $iterm connect $net
  mark_touched $net
}

# A new cell goes where its anchor stands, in the anchor's module, and the
# legalizer finds it a free site nearby.
set added {}
proc new_cell {name master_name anchor} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  if {[[block] findNet $name] ne "NULL"} {
    error "$name is already the name of a net"
  }
  set inst [odb::dbInst_create [block] $master $name 0 [$anchor getModule]]
  if {$inst eq "NULL"} {
    error "$name could not be created"
  }
  mark_new $inst
  $inst setOrient [$anchor getOrient]
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
  lappend ::added [list $name $master_name]
  return $inst
}

# scan_en reaches the level through port and repair buffers. Each new scan
# flop takes the net of that tree that passes nearest to it.
proc buffer_tree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets {*}[buffer_tree [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}
set scan_en_nets [buffer_tree [[[block] findBTerm scan_en] getNet]]

proc nearest_scan_enable {anchor} {
  lassign [$anchor getLocation] x y
  set nearest 1e12
  set found NULL
  foreach net $::scan_en_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set found $net
      }
    }
  }
  if {$found eq "NULL"} {
    error "no scan_en net found"
  }
  return $found
}

# A flop that holds its signal itself drives the signal's net through an
# inverter on QN.
proc require_true_polarity {flop signal} {
  foreach iterm [[pin_net $flop QN] getITerms] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A" &&
        [[[$inst findITerm Y] getNet] getName] eq $signal} {
      return
    }
  }
  error "[$flop getName] does not drive $signal through an inverter on QN"
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

# Registers of the patched netlist that the release lacks. Each plain flop
# becomes the scan flop of its own drive and threshold, as scan.tcl swaps
# them, and its name stays that of the netlist.
set new_registers {}
foreach register $synth_registers {
  lassign $register name master
  if {[[block] findInst $name] eq "NULL"} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
      error "new register $name is a $master, not a plain flop"
    }
    dict set new_registers $name SDFHx${drive}_ASAP7_75t_$vt
  }
}
set synth_names [dict create]
foreach register $synth_registers {
  dict set synth_names [lindex $register 0] 1
}
set gone {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master] && ![dict exists $synth_names [$inst getName]]} {
    lappend gone [$inst getName]
  }
}
if {[llength $gone]} {
  error "registers of the release missing from the patched netlist: [lrange $gone 0 9]"
}
puts "new registers: [dict keys $new_registers]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A new scan flop goes into the chain just ahead of a flop of its own
# clock root: it takes that flop's scan input, and its output becomes
# that flop's scan input. The chain order file gets the same change.
set order_file $::env(SCAN_ORDER)
set chain_order {}
set handle [open $order_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^(\d+) (\S+)$} $line -> chain name]} {
    lappend chain_order [list $chain $name]
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in $order_file: $line"
  }
}
close $handle

proc splice_before {next flops} {
  set source [pin_net $next SI]
  foreach flop $flops {
    connect $flop SI $source
    set source [pin_net $flop QN]
  }
  connect $next SI $source
  set index [lsearch -exact -index 1 $::chain_order [$next getName]]
  if {$index < 0} {
    error "[$next getName] is not in the chain order"
  }
  set chain [lindex $::chain_order $index 0]
  set entries [lmap flop $flops {list $chain [$flop getName]}]
  set ::chain_order [linsert $::chain_order $index {*}$entries]
}

# ----------------------------------------------------------------------------
# Ring node: busy from the core side
# ----------------------------------------------------------------------------

# busy is 1 while any of reg_req, capture and ack is, from a flop of its
# own whose input is the OR of their inputs. Its synchronizer holds the
# ring side's request off while the core side still holds an access.
proc ring_node_busy {node} {
  set reg_req    [find_inst "$node/reg_req\$_SDFF_PN0_"]
  set capture    [find_inst "$node/capture\$_SDFF_PN0_"]
  set ack        [find_inst "$node/ack\$_SDFF_PN0_"]
  set request    [find_inst "$node/req\$_SDFF_PN0_"]
  set ack_synced [find_inst "$node/u_sync_ack/g_bit\\\[0\\\].u_stage2"]

  set busy_name   "$node/busy\$_SDFF_PN0_"
  set stage1_name "$node/u_sync_busy/g_bit\\\[0\\\].u_stage1"
  set stage2_name "$node/u_sync_busy/g_bit\\\[0\\\].u_stage2"
  foreach name [list $busy_name $stage1_name $stage2_name] {
    if {![dict exists $::new_registers $name]} {
      error "$name is not a new register of the patched netlist"
    }
  }
  if {$busy_name ni $::synth_true_polarity} {
    error "$busy_name holds the complement of busy in the patched netlist"
  }

  # Core side
  set busy [new_cell $busy_name [dict get $::new_registers $busy_name] $ack]
  set any  [new_cell "$node/eco_busy_next" OR3x1_ASAP7_75t_R $ack]
  set true [new_cell "$node/eco_busy" INVx1_ASAP7_75t_R $ack]
  connect $any A [pin_net $reg_req D]
  connect $any B [pin_net $capture D]
  connect $any C [pin_net $ack D]
  connect $any Y [new_net "$node/busy_next"]
  connect $busy D [pin_net $any Y]
  connect $busy CLK [pin_net $ack CLK]
  connect $busy SE [nearest_scan_enable $ack]
  connect $busy QN [new_net "$node/busy_n"]
  connect $true A [pin_net $busy QN]
  connect $true Y [new_net "$node/busy"]
  splice_before $ack [list $busy]

  # Ring side synchronizer
  set stage1 [new_cell $stage1_name [dict get $::new_registers $stage1_name] $ack_synced]
  set stage2 [new_cell $stage2_name [dict get $::new_registers $stage2_name] $ack_synced]
  foreach stage [list $stage1 $stage2] {
    connect $stage CLK [pin_net $ack_synced CLK]
    connect $stage SE [nearest_scan_enable $ack_synced]
  }
  connect $stage1 D [pin_net $true Y]
  connect $stage1 QN [new_net "$node/u_sync_busy/stage1_n"]
  connect $stage2 D [pin_net $stage1 QN]
  connect $stage2 QN [new_net "$node/busy_synced"]
  splice_before $ack_synced [list $stage1 $stage2]

  # The request rises only while busy_synced is 0, and stays once risen:
  # its input gains the term req | ~busy_synced, a NAND of the flop's QN
  # and busy_synced, since the flop holds req itself.
  require_true_polarity $request "$node/req"
  set open [new_cell "$node/eco_req_open" NAND2x1_ASAP7_75t_R $request]
  set gate [new_cell "$node/eco_req_next" AND2x2_ASAP7_75t_R $request]
  connect $open A [pin_net $request QN]
  connect $open B [pin_net $stage2 QN]
  connect $open Y [new_net "$node/req_open"]
  connect $gate A [pin_net $request D]
  connect $gate B [pin_net $open Y]
  connect $gate Y [new_net "$node/req_next"]
  connect $request D [pin_net $gate Y]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# The fillers go, so that the new cells find room; the finish stage fills
# the rows again.
set fillers 0
foreach inst [[block] getInsts] {
  if {[regexp {^FILLER} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "fillers removed: $fillers"

ring_node_busy u_ring_node
if {$level eq "greiz_cdp"} {
  source [file join [file dirname [info script]] status_read.tcl]
}

set left [lsort [dict keys $new_registers]]
set placed [lsort [lmap line $added {lindex $line 0}]]
foreach name $left {
  if {$name ni $placed} {
    error "new register $name was not placed by the swap"
  }
}

# ----------------------------------------------------------------------------
# Legalizing
# ----------------------------------------------------------------------------

legalize
global_connect

foreach line $added {
  lassign $line name master
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  puts [format "added %-44s %-24s at %.3f %.3f um" $name $master [microns $x] [microns $y]]
}

set handle [open [file join $build scan_chains.txt] w]
foreach entry $chain_order {
  puts $handle [join $entry " "]
}
close $handle
puts "chain order with the new scan flops written to [file join $build scan_chains.txt]"

save_stage $::env(STAGE_TO)
