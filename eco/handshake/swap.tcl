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
# A register whose reset the patch removed keeps its release name, which
# differs from the netlist's only in the cell type that synthesis appends
# (ack$_SDFF_PN0_ against ack$_DFF_P_).
proc register_signal {name} {
  regsub {\$_[A-Z0-9_]+$} $name "" signal
  return $signal
}

set release_signals [dict create]
foreach inst [[block] getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    dict set release_signals [register_signal [$inst getName]] [$inst getName]
  }
}

set new_registers {}
set synth_signals [dict create]
foreach register $synth_registers {
  lassign $register name master
  set signal [register_signal $name]
  dict set synth_signals $signal $name
  if {[[block] findInst $name] ne "NULL"} {
    continue
  }
  if {[dict exists $release_signals $signal]} {
    puts "register [dict get $release_signals $signal] keeps its name for the netlist's $name"
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    error "new register $name is a $master, not a plain flop"
  }
  dict set new_registers $name SDFHx${drive}_ASAP7_75t_$vt
}
set gone {}
dict for {signal name} $release_signals {
  if {![dict exists $synth_signals $signal]} {
    lappend gone $name
  }
}
if {[llength $gone]} {
  error "registers of the release missing from the patched netlist: [lrange $gone 0 9]"
}
puts "new registers: [dict keys $new_registers]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A new scan flop goes into a chain just ahead of a flop of its own clock
# root: it takes that flop's scan input, and its output becomes that
# flop's scan input. The chain order file gets the same change. The chains
# of a level differ by at most one flop, and stay so: each new flop goes
# into the shortest chain that holds a flop of its clock root. In that
# chain it stands before the flop whose link is safest for hold in shift:
# the one with the least clock skew against the new flop (the next flop's
# clock later, or the previous flop's earlier, than the new flop's, both
# from the release's propagated clocks in mode shift), then the nearest.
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
  foreach flop $flops {
    puts "scan: [$flop getName] spliced into chain $chain ahead of [$next getName]"
  }
}

# The net at the root of a clock pin's tree: the first net, back from the
# pin through buffers, inverters and clock gates, that one of them does
# not drive.
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [pin_net $driver CLK]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [pin_net $driver A]
    } else {
      return [$net getName]
    }
  }
}

proc chain_lengths {} {
  set lengths [dict create]
  foreach entry $::chain_order {
    dict incr lengths [lindex $entry 0]
  }
  return $lengths
}

# Clock arrival at a flop's clock pin in ps, from the release's clocks in
# mode shift with scan_en free, as the repair times it. A new flop has its
# anchor's clock net.
set ::clock_tree_built 1
read_constraints shift
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set arrivals [dict create]
proc clock_arrival {name} {
  if {![dict exists $::arrivals $name]} {
    set arrival [get_property [get_pins "$name/CLK"] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no clock arrival at $name/CLK ($arrival)"
    }
    dict set ::arrivals $name $arrival
  }
  return [dict get $::arrivals $name]
}

# The flop that a new scan flop with this anchor stands before
proc splice_point {anchor} {
  set root [clock_root $anchor]
  set own [clock_arrival [$anchor getName]]
  lassign [$anchor getLocation] x y
  set lengths [chain_lengths]
  set best {}
  set previous {}
  foreach entry $::chain_order {
    lassign $entry chain name
    set before $previous
    set previous $entry
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
      continue
    }
    if {[clock_root $inst] ne $root} {
      continue
    }
    # hold cost: the next flop's clock after the new flop's, and the new
    # flop's after the previous flop's (none before a chain's first flop)
    set skew [expr {max(0.0, [clock_arrival $name] - $own)}]
    if {[lindex $before 0] eq $chain} {
      set skew [expr {$skew + max(0.0, $own - [clock_arrival [lindex $before 1]])}]
    }
    lassign [$inst getLocation] ix iy
    # shortest chain first, then the least skew to the ps, then the
    # nearest flop; the chain order breaks a tie
    set key [list [dict get $lengths $chain] [expr {round($skew)}] [expr {abs($ix - $x) + abs($iy - $y)}] $name]
    if {$best eq {} || [key_less $key $best]} {
      set best $key
    }
  }
  if {$best eq {}} {
    error "no chain holds a flop of the clock root $root of [$anchor getName]"
  }
  lassign $best length skew distance name
  puts [format "scan: splice for %s: chain of %d flops, hold skew %d ps, %.2f um from the anchor" \
    [$anchor getName] $length $skew [expr {$distance / 1000.0}]]
  return [find_inst $name]
}

# Lexical order of the first three numbers of two keys
proc key_less {a b} {
  foreach u [lrange $a 0 2] v [lrange $b 0 2] {
    if {$u < $v} {
      return 1
    }
    if {$u > $v} {
      return 0
    }
  }
  return 0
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

  set busy_name   "$node/busy\$_DFF_P_"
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

  # The synchronizer's flops are placed first, since fewer chains hold
  # flops of the ring clock.
  foreach flop [list $stage1 $stage2 $busy] anchor [list $ack_synced $ack_synced $ack] {
    dict set ::arrivals [$flop getName] [clock_arrival [$anchor getName]]
    splice_before [splice_point $anchor] [list $flop]
  }
  puts "scan: chain lengths [dict values [lsort -stride 2 -integer -index 0 [chain_lengths]]]"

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
# Ring node: an access made before a core reset
# ----------------------------------------------------------------------------

# The core reset no longer clears ack, so the AND that drives ack's input
# takes its reset pin from one of its other inputs, and the reset moves to
# the capture term. busy's OR reads that input, so busy follows. The ring side aborts only while busy_synced is 0:
# core_ready becomes core_ready | (busy_synced & hold_valid) in aborted's
# gates. take reads core_ready with ~hold_valid, which would cancel the new
# term, so its gate is left as it is.
proc ring_node_reset_hold {node} {
  set ack         [find_inst "$node/ack\$_SDFF_PN0_"]
  set reset_stage [find_inst "$node/u_sync_core_reset/g_bit\\\[0\\\].u_stage1"]
  set ready_stage [find_inst "$node/u_sync_core_reset/g_bit\\\[0\\\].u_stage2"]
  set hold_valid  [find_inst "$node/hold_valid\$_SDFFE_PN0P_"]
  set reset [pin_net $reset_stage D]

  # ack's AND, behind any hold buffers
  set net [pin_net $ack D]
  while 1 {
    set driver [net_driver $net]
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [pin_net $driver A]
    } else {
      break
    }
  }
  if {![regexp {^AND[2-5]x} $master]} {
    error "[$driver getName] drives ack's input and is a $master, not an AND"
  }
  set reset_pin {}
  set other {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] eq $reset} {
        lappend reset_pin [[$iterm getMTerm] getName]
      } elseif {$other eq {}} {
        set other [$iterm getNet]
      }
    }
  }
  if {[llength $reset_pin] != 1 || $other eq {}} {
    error "[$driver getName] has no single core reset input beside another input"
  }
  connect $driver [lindex $reset_pin 0] $other
  puts "ack: [$driver getName]/[lindex $reset_pin 0] moved from [$reset getName] to [$other getName]"

  # capture | ack, a NAND of the two flops' QN among the AND's inputs,
  # becomes (capture & core_rst_n) | ack: its capture input takes
  # ~(capture & core_rst_n) from a new NAND
  set capture [find_inst "$node/capture\$_SDFF_PN0_"]
  set capture_n [pin_net $capture QN]
  set ack_n [pin_net $ack QN]
  set either NULL
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set gate [net_driver [$iterm getNet]]
    if {[string match NAND2x* [[$gate getMaster] getName]] &&
        [lsort [list [pin_net $gate A] [pin_net $gate B]]] eq [lsort [list $capture_n $ack_n]]} {
      set either $gate
    }
  }
  if {$either eq "NULL"} {
    error "no NAND of capture and ack drives [$driver getName]"
  }
  set made [new_cell "$node/eco_capture_made" NAND2x1_ASAP7_75t_R $capture]
  connect $made A [true_net $capture]
  connect $made B $reset
  connect $made Y [new_net "$node/capture_made_n"]
  foreach pin {A B} {
    if {[pin_net $either $pin] eq $capture_n} {
      connect $either $pin [pin_net $made Y]
      puts "ack: [$either getName]/$pin now reads [[pin_net $made Y] getName]"
    }
  }

  set valid [true_net $hold_valid]

  # core_ready's logic loads. The hold buffers lead only to scan inputs,
  # and an AND that also reads ~hold_valid is take's, which keeps
  # core_ready.
  set ready [pin_net $ready_stage QN]
  set not_valid [pin_net $hold_valid QN]
  set loads {}
  foreach iterm [$ready getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || $pin eq "SI"} {
      continue
    }
    if {[string match BUF* $master]} {
      scan_only [pin_net $inst Y]
      continue
    }
    if {[regexp {^AND[2-5]x} $master] && [reads_net $inst $not_valid]} {
      puts "core_ready: [$inst getName] keeps it, as an AND with ~hold_valid"
      continue
    }
    lappend loads [list $inst $pin]
  }
  if {![llength $loads]} {
    error "core_ready of $node has no logic load"
  }
  set held [new_cell "$node/eco_core_ready" AO21x1_ASAP7_75t_R $ready_stage]
  connect $held A1 [pin_net [find_inst "$node/u_sync_busy/g_bit\\\[0\\\].u_stage2"] QN]
  connect $held A2 $valid
  connect $held B $ready
  connect $held Y [new_net "$node/core_ready_held"]
  foreach load $loads {
    lassign $load inst pin
    connect $inst $pin [pin_net $held Y]
    puts "core_ready: [$inst getName]/$pin now reads [[pin_net $held Y] getName]"
  }
}

# A flop's signal, from the inverter on its QN
proc true_net {flop} {
  foreach iterm [[pin_net $flop QN] getITerms] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return [pin_net $inst Y]
    }
  }
  error "no inverter on [$flop getName]/QN"
}

proc reads_net {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

# A net that reaches only scan inputs, through buffers
proc scan_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      scan_only [pin_net $inst Y]
    } elseif {[[$iterm getMTerm] getName] ne "SI"} {
      error "[$net getName] reaches [$inst getName]/[[$iterm getMTerm] getName], not a scan input"
    }
  }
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
ring_node_reset_hold u_ring_node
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
