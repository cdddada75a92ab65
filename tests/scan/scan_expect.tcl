# ============================================================================
# scan_expect.tcl : expected chains and design instance for the bench
# ============================================================================

if {[llength $argv] < 3} {
  puts stderr "usage: tclsh scan_expect.tcl OUTPUT NETLIST CHAINS \[BLOCK_CHAINS INSTANCE...\]"
  exit 2
}
lassign $argv output netlist level_chains block_chains
set block_instances [lrange $argv 4 end]
set chains 8

# ----------------------------------------------------------------------------
# Chain descriptions
# ----------------------------------------------------------------------------

# Returns the level name, and per chain the flops as {name inverts} and the
# latch count.
proc read_chains {file flops_name latches_name} {
  global chains
  upvar $flops_name flops $latches_name latches
  set handle [open $file r]
  set level ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^level (\S+)$} $line -> name]} {
      set level $name
    } elseif {[regexp {^flop (\d+) (\d+) ([01]) (\S+) (\S+)$} $line -> chain position inverts master name]} {
      if {$chain >= $chains} {
        error "$file: chain $chain beyond the $chains scan ports"
      }
      lappend flops($chain) [list $name $inverts]
      if {[llength $flops($chain)] != $position} {
        error "$file: chain $chain position $position out of order"
      }
    } elseif {[regexp {^latch (\d+) (\S+) (\S+)$} $line -> chain master name]} {
      incr latches($chain)
    } else {
      error "$file: unparsed line '$line'"
    }
  }
  close $handle
  return $level
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set top_flops($chain)     {}
  set top_latches($chain)   0
  set block_flops($chain)   {}
  set block_latches($chain) 0
}
set level [read_chains $level_chains top_flops top_latches]
if {$block_chains ne ""} {
  read_chains $block_chains block_flops block_latches
}

# Full chain i: the level's own chain i, then chain i of each block in order.
for {set chain 0} {$chain < $chains} {incr chain} {
  set path($chain) {}
  foreach flop $top_flops($chain) {
    lappend path($chain) [list "" {*}$flop]
  }
  set latches($chain) $top_latches($chain)
  foreach instance $block_instances {
    foreach flop $block_flops($chain) {
      lappend path($chain) [list $instance {*}$flop]
    }
    incr latches($chain) $block_latches($chain)
  }
  if {[llength $path($chain)] == 0} {
    error "chain $chain has no flops"
  }
}

# ----------------------------------------------------------------------------
# Ports of the design
# ----------------------------------------------------------------------------

set handle [open $netlist r]
set ports {}
set inside 0
while {[gets $handle line] >= 0} {
  if {[regexp "^module $level \\(" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^endmodule} $line]} {
    break
  } elseif {$inside && [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend ports $name $direction
  }
}
close $handle
if {!$inside} {
  error "$netlist: no module $level"
}
set bench_signals {clk_fast clk_std ring_clk scan_clk rst_n ring_rst_n scan_mode scan_en scan_in scan_out}
foreach signal $bench_signals {
  if {![dict exists $ports $signal]} {
    error "$netlist: $level has no port $signal"
  }
}

# ----------------------------------------------------------------------------
# Bench include
# ----------------------------------------------------------------------------

set handle [open $output w]
puts $handle "// Written by scan_expect.tcl from $level_chains $block_chains"
puts $handle ""

set flop_counts {}
set latch_counts {}
set inverts_list {}
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set parity 0
  foreach flop $path($chain) {
    set parity [expr {$parity ^ [lindex $flop 2]}]
  }
  lappend flop_counts [llength $path($chain)]
  lappend latch_counts $latches($chain)
  lappend inverts_list "1'b$parity"
  set longest [expr {max($longest, [llength $path($chain)])}]
}
puts $handle "localparam string LEVEL = \"$level\";"
puts $handle "localparam int LONGEST = $longest;"
puts $handle "int FLOPS \[8\] = '{[join $flop_counts {, }]};"
puts $handle "int LATCHES \[8\] = '{[join $latch_counts {, }]};"
puts $handle "bit INVERTS \[8\] = '{[join $inverts_list {, }]};"
puts $handle ""

# Design ports other than the bench's are tied low or left open.
puts $handle "$level dut ("
set connections {}
dict for {name direction} $ports {
  if {$name in $bench_signals} {
    lappend connections "  .$name ($name)"
  } elseif {$direction eq "input"} {
    lappend connections "  .$name ('0)"
  } else {
    lappend connections "  .$name ()"
  }
}
puts $handle "[join $connections ",\n"]\n);"
puts $handle ""

# Escaped names end on a space before the pin.
puts $handle "task automatic check_flops();"
for {set chain 0} {$chain < $chains} {incr chain} {
  set parity 0
  set position 0
  foreach flop $path($chain) {
    lassign $flop instance name inverts
    incr position
    set parity [expr {$parity ^ $inverts}]
    set scope [expr {$instance eq "" ? "dut" : "dut.$instance"}]
    set label [expr {$instance eq "" ? $name : "$instance/$name"}]
    puts $handle "  check_flop($chain, $position, 1'b$parity, $scope.\\$name .QN, \"$label\");"
  }
}
puts $handle "endtask"
close $handle

puts "scan expect: $level, chains of [join $flop_counts { }] flops"
