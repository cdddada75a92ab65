# ============================================================================
# scan_netlist.tcl : netlist and chain cells of one level
# ============================================================================

set database $::env(SCAN_DB)
set folder   $::env(SCAN_FOLDER)

read_db $database
set block [[[ord::get_db] getChip] getBlock]
set level [$block getName]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog [file join $folder $level.v]

# ----------------------------------------------------------------------------
# Chain order with cell types
# ----------------------------------------------------------------------------

# The order file holds the names as the database stores them, with escaped
# brackets. The netlist and the bench use them unescaped.
set order_file $::env(SCAN_ORDER_[string toupper $level])
if {![file exists $order_file]} {
  error "chain order $order_file not found"
}

set input  [open $order_file r]
set output [open [file join $folder $level.chains] w]
puts $output "level $level"
set positions {}
while {[gets $input line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
    error "$order_file: unparsed line '$line'"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name of chain $chain is not in $database"
  }
  set master [[$inst getMaster] getName]

  # Every ASAP7 scan flop drives QN only, so each one inverts the chain.
  if {[regexp {^SDFHx\d} $master]} {
    set inverts 1
  } else {
    error "$name of chain $chain is a $master, not a scan flop"
  }
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    error "$name of chain $chain has no scan input"
  }
  dict incr positions $chain
  puts $output "flop $chain [dict get $positions $chain] $inverts $master [string map {\\ {}} $name]"
}
close $input

# Lockup latches add no cycle but go in the table.
foreach inst [$block getInsts] {
  if {[regexp {^scan_lockup_(\d+)_} [$inst getName] -> chain]} {
    puts $output "latch $chain [[$inst getMaster] getName] [$inst getName]"
  }
}
close $output

# ----------------------------------------------------------------------------
# Shift cone
# ----------------------------------------------------------------------------

# Shift depends only on what drives the chain flops' scan input, enable and
# clock, the latches and the scan outputs. Every other cell is removed before
# the simulation netlist is written. A scan flop keeps only those three
# inputs, so its D is left undriven, and a flop that takes D in shift turns X
# and fails the run.
set nets {}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    lappend nets [$bterm getNet]

    # A dead net with a port's name is written as that port, so it is kept
    # to simulate what the netlist says.
    set shadow [$block findNet [$bterm getName]]
    if {$shadow ne "NULL" && $shadow ne [$bterm getNet]} {
      puts "scan netlist: net [$shadow getName] is not on port [$bterm getName] but is written as it"
      lappend nets $shadow
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    foreach pin {SI SE CLK} {
      lappend nets [[$inst findITerm $pin] getNet]
    }
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    foreach pin {D CLK} {
      lappend nets [[$inst findITerm $pin] getNet]
    }
  }
}

set kept [dict create]
set seen [dict create]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lreplace $nets end end]
  if {$net eq "NULL" || [dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $kept $inst]} {
      continue
    }
    dict set kept $inst 1
    set scan_flop [string match SDF* [[$inst getMaster] getName]]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      if {$scan_flop && [[$input getMTerm] getName] ni {SI SE CLK}} {
        continue
      }
      lappend nets [$input getNet]
    }
  }
}

# Scan flops stay even where nothing reads them, so every one is probed.
# The flow's keep flags on nets would stop the cells around them from
# being taken out of this copy.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $kept $inst] && ![string match SDF* $master] && ![string match scan_lockup_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
write_verilog [file join $folder ${level}_shift.v]

puts "scan netlist: $level, [dict size $positions] chains from $order_file, [llength [$block getInsts]] cells in the shift cone, $removed removed"
