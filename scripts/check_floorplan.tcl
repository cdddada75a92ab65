# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] .. flow scripts common.tcl]

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "9_place"}]

set failures {}
set passes   {}

proc fail {message} {
  lappend ::failures $message
}

proc pass {message} {
  lappend ::passes $message
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 52.0
set utilization_window 1.0
set channel_limit      12.0
set aspect_low         7.9
set aspect_high        8.1
set chain_target       8
set layer_target       [dict create cdp_channel M6 greiz_cdp M7]

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

if {abs(100 * $utilization - $target_utilization) > 1e-6} {
  fail "settings: utilization $utilization, target [expr {$target_utilization / 100}]"
}
if {[lindex $signal_layers end] ne [dict get $layer_target $level]} {
  fail "settings: signal layers $signal_layers, top layer must be [dict get $layer_target $level]"
}
if {[lindex $clock_layers end] ne [dict get $layer_target $level]} {
  fail "settings: clock layers $clock_layers, top layer must be [dict get $layer_target $level]"
}
if {$supply_pin_layer ne [dict get $layer_target $level]} {
  fail "settings: supply pins on $supply_pin_layer, not [dict get $layer_target $level]"
}
if {$scan_chains != $chain_target} {
  fail "settings: $scan_chains scan chains, target $chain_target"
}
if {$level eq "greiz_cdp" && $channel_width > $channel_limit} {
  fail "settings: channel $channel_width um over $channel_limit um"
}

# ----------------------------------------------------------------------------
# Starting utilization, from the macro stage's database
# ----------------------------------------------------------------------------

# Utilization as the flow reports it: cells, taps and macros over the core,
# a partition counting as a macro at the top. The macro stage is opened
# beside the placed design in a database of its own.
set macro_db [odb::dbDatabase_create]
odb::read_db $macro_db [stage_db 3_macros]
set macro_block [[$macro_db getChip] getBlock]
set units [$macro_block getDbUnitsPerMicron]
set core [$macro_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set used_area 0.0
foreach inst [$macro_block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set start [expr {100.0 * $used_area / $core_area}]
if {abs($start - $target_utilization) > $utilization_window} {
  fail [format "utilization: %.1f%% of the core at the start, target %.0f%%" $start $target_utilization]
} else {
  pass [format "utilization: %.1f%% of the core at the start (%.0f of %.0f um2)" $start $used_area $core_area]
}

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

read_db [stage_db $stage]
lassign [die_box]  die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set tolerance 0.01

# The strip's aspect ratio, set by the chip's floorplan
if {$level eq "greiz_cdp"} {
  set aspect_ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
  if {$aspect_ratio < $aspect_low || $aspect_ratio > $aspect_high} {
    fail [format "outline: aspect %.3f, target %.1f to %.1f" $aspect_ratio $aspect_low $aspect_high]
  } else {
    pass [format "outline: %.2f x %.2f um, aspect %.3f, %.0f um2" \
      [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect_ratio $die_area]
  }
}

proc box_um {object} {
  set box [$object getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Edge and centre of each pin of a port.
proc pin_place {name} {
  global die_x0 die_y0 die_x1 die_y1 tolerance
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [microns [$box xMin]]
      set y0 [microns [$box yMin]]
      set x1 [microns [$box xMax]]
      set y1 [microns [$box yMax]]
      set layer [[$box getTechLayer] getName]
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      if {abs($y1 - $die_y1) < $tolerance} {
        return [list N $x $y $layer]
      } elseif {abs($y0 - $die_y0) < $tolerance} {
        return [list S $x $y $layer]
      } elseif {abs($x0 - $die_x0) < $tolerance} {
        return [list W $x $y $layer]
      } elseif {abs($x1 - $die_x1) < $tolerance} {
        return [list E $x $y $layer]
      }
      return [list inside $x $y $layer]
    }
  }
  return {}
}

proc expect_side {names side} {
  set wrong 0
  foreach name $names {
    set place [pin_place $name]
    if {$place eq {}} {
      fail "pins: $name has no placed pin"
      incr wrong
    } elseif {[lindex $place 0] ne $side} {
      fail "pins: $name on [lindex $place 0], expected $side"
      incr wrong
    }
  }
  if {$wrong == 0} {
    pass "pins: [llength $names] on $side, first [lindex $names 0]"
  }
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set west_names {}
set east_names {}
if {$level eq "cdp_channel"} {
  expect_side [ports_matching col_*] S
  expect_side [ports_matching isp_*] N
  set controls {clk_fast clk_std ring_clk scan_clk rst_n ring_rst_n scan_mode scan_en}
  expect_side $controls N
  foreach name $controls {
    set x [lindex [pin_place $name] 1]
    if {$x ne {} && abs($x - ($die_x0 + $die_x1) / 2) > ($die_x1 - $die_x0) / 6} {
      fail [format "pins: %s at x %.2f, away from the middle of the north edge" $name $x]
    }
  }
  foreach {west east} {ring_in_valid ring_out_valid ring_in_data ring_out_data
                       load_in_valid load_out_valid load_in_data load_out_data
                       scan_in scan_out tap_out_valid tap_in_valid tap_out_data tap_in_data} {
    lappend west_names {*}[port_bits $west]
    lappend east_names {*}[port_bits $east]
  }
  expect_side $west_names W
  expect_side $east_names E

  # Partner pins share a height, so copies join with straight wires.
  set unequal 0
  foreach west $west_names east $east_names {
    set y_west [lindex [pin_place $west] 2]
    set y_east [lindex [pin_place $east] 2]
    if {$y_west eq {} || $y_east eq {} || abs($y_west - $y_east) > 0.001} {
      fail "pins: $west and $east differ in height"
      incr unequal
    }
  }
  if {$unequal == 0} {
    pass "pins: [llength $west_names] west and east partners at equal heights"
  }

  # Lane order from the west.
  set previous -1
  set disorder 0
  foreach name [port_bits col_code] {
    set x [lindex [pin_place $name] 1]
    if {$x ne {} && $x < $previous} {
      incr disorder
    }
    set previous $x
  }
  if {$disorder} {
    fail "pins: col_code out of lane order at $disorder bits"
  } else {
    pass "pins: col_code in lane order"
  }
} else {
  expect_side [ports_matching col_*] S
  expect_side [ports_matching isp_*] N
  set west_names {clk_fast clk_std ring_clk scan_clk rst_n ring_rst_n scan_mode scan_en ring_in_valid}
  lappend west_names {*}[port_bits ring_in_data] {*}[port_bits scan_in]
  expect_side $west_names W
  set east_names [concat ring_out_valid [port_bits ring_out_data] [port_bits scan_out]]
  expect_side $east_names E
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

set halos {}
if {$level eq "cdp_channel"} {
  set banks [instances_of $bank_master]
  if {[llength $banks] != $bank_count} {
    fail "macros: [llength $banks] banks, expected $bank_count"
  }
  set quarter [expr {($core_x1 - $core_x0) / 4}]
  foreach inst $banks {
    set bank [index_in_name [$inst getName] {bank\[?(\d+)}]
    lassign [box_um $inst] x0 y0 x1 y1
    set side [pin_side $inst]
    set expected [expr {$bank % 2 ? "E" : "W"}]
    set slice_x0 [expr {$core_x0 + $bank * $quarter}]
    set slice_x1 [expr {$slice_x0 + $quarter}]
    set problems {}
    if {[$inst getOrient] ni {R0 MY}} {
      lappend problems "orientation [$inst getOrient]"
    }
    if {$side ne $expected} {
      lappend problems "pins face $side"
    }
    if {$core_y1 - $y1 > 0.05 || $y1 > $core_y1 + $tolerance} {
      lappend problems [format "top %.3f, core top %.3f" $y1 $core_y1]
    }
    if {$x0 < $slice_x0 - $tolerance || $x1 > $slice_x1 + $tolerance} {
      lappend problems [format "outside its slice %.2f..%.2f" $slice_x0 $slice_x1]
    }
    if {[llength $problems]} {
      fail "macros: bank $bank [join $problems {, }]"
    } else {
      pass "macros: bank $bank [$inst getOrient], pins $side, flush north in slice $bank"
    }
    lappend halos [list [$inst getName] $x0 $y0 $x1 $y1]
  }
} else {
  set partitions [instances_of cdp_channel]
  if {[llength $partitions] != 4} {
    fail "macros: [llength $partitions] partitions, expected 4"
  }
  set previous_x1 {}
  foreach inst $partitions {
    lassign [box_um $inst] x0 y0 x1 y1
    if {[$inst getOrient] ne "R0"} {
      fail "macros: [$inst getName] is [$inst getOrient]"
    }
    if {abs($y1 - ($core_y1 - $band_height)) > 0.1} {
      fail [format "macros: %s top at %.2f, not under the north band at %.2f" \
        [$inst getName] $y1 [expr {$core_y1 - $band_height}]]
    }
    if {$previous_x1 ne {}} {
      set gap [expr {$x0 - $previous_x1}]
      if {$gap > $channel_limit + $tolerance || $gap < 0} {
        fail [format "macros: channel of %.2f um before %s" $gap [$inst getName]]
      } else {
        pass [format "macros: channel of %.2f um before %s" $gap [$inst getName]]
      }
    }
    set previous_x1 $x1
    lappend halos [list [$inst getName] $x0 $y0 $x1 $y1]
  }

  # Upright banks in two facing pairs, each pair's pins towards the column
  # between them
  set edges {}
  foreach inst [instances_of $hist_master] {
    set bank [index_in_name [$inst getName] {bank\[?(\d+)}]
    lassign [box_um $inst] x0 y0 x1 y1
    set side [pin_side $inst]
    set expected [expr {$bank % 2 ? "W" : "E"}]
    if {[$inst getOrient] ni {R0 MY}} {
      fail "macros: bank $bank [$inst getName] is [$inst getOrient], not upright"
    } elseif {$side ne $expected} {
      fail "macros: bank $bank [$inst getName] [$inst getOrient] has its pins $side, expected $expected"
    } else {
      pass "macros: bank $bank [$inst getOrient] upright, pins $side"
    }
    dict set edges $bank [list $x0 $x1]
    lappend halos [list [$inst getName] $x0 $y0 $x1 $y1]
  }
  foreach {west east} {0 1 2 3} {
    if {![dict exists $edges $west] || ![dict exists $edges $east]} {
      fail "macros: bank pair $west and $east incomplete"
      continue
    }
    set column [expr {[lindex [dict get $edges $east] 0] - [lindex [dict get $edges $west] 1]}]
    if {$column < 2 * $macro_halo_x + 14.0 - $tolerance} {
      fail [format "macros: banks %d and %d face a column of %.2f um, under a tapped row" $west $east $column]
    } else {
      pass [format "macros: banks %d and %d face a column of %.2f um" $west $east $column]
    }
  }
}

# No standard cell inside a macro's halo.
set intruders 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_um $inst] x0 y0 x1 y1
  foreach halo $halos {
    lassign $halo name hx0 hy0 hx1 hy1
    if {$x0 < $hx1 + $macro_halo_x - $tolerance && $x1 > $hx0 - $macro_halo_x + $tolerance &&
        $y0 < $hy1 + $macro_halo_y - $tolerance && $y1 > $hy0 - $macro_halo_y + $tolerance} {
      incr intruders
      if {$intruders <= 10} {
        fail "keep-out: [$inst getName] inside the halo of $name"
      }
    }
  }
}
if {$intruders == 0} {
  pass "keep-out: no cell within $macro_halo_x x $macro_halo_y um of [llength $halos] macros"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech  [[ord::get_db] getTech]
set limit [[$tech findLayer [dict get $layer_target $level]] getRoutingLevel]
set high 0
foreach net [[block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} {
        incr high
      }
    }
  }
}
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        fail "layers: pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {$high} {
  fail "layers: $high supply shapes above [dict get $layer_target $level]"
} else {
  pass "layers: grid and pins on [dict get $layer_target $level] and below"
}
foreach net {VDD VSS} {
  set layers {}
  foreach bpin [[[block] findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne [list $supply_pin_layer]} {
    fail "layers: $net pins on {$layers}, expected $supply_pin_layer"
  } else {
    pass "layers: $net pins on $layers"
  }
}

# Loads of a net past any buffers that repair added:
# a list of {instance pin} for instance pins and {port name} for ports.
proc loads_through_buffers {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[loads_through_buffers $out]
      }
    } else {
      lappend loads [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# The port a net is driven from, past buffers, or an empty string.
proc driving_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [driving_port [[$inst findITerm A] getNet]]
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each chain is followed from its scan input through SI pins and lockup
# latches to its end.
set scan_flops {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
    set se_net [[$inst findITerm SE] getNet]
    if {$se_net eq "NULL" || [driving_port $se_net] ne "scan_en"} {
      fail "scan: [$inst getName] has SE off scan_en"
    }
  } elseif {[string match DFF* $master]} {
    if {![scan_excluded [$inst getName]]} {
      fail "scan: [$inst getName] ($master) is not a scan flop"
    }
  } elseif {[string match ICG* $master]} {
    set se_net [[$inst findITerm SE] getNet]
    set se_name [expr {$se_net eq "NULL" ? "open" : [$se_net getName]}]
    set on_scan_en [expr {$se_net ne "NULL" && [driving_port $se_net] eq "scan_en"}]
    if {[string match u_clock_mux/* [$inst getName]]} {
      if {$on_scan_en} {
        fail "scan: mux gate [$inst getName] has SE on scan_en"
      }
    } elseif {!$on_scan_en} {
      fail "scan: clock gate [$inst getName] has SE on $se_name"
    }
  }
}

# Clock root of a register or latch: its clock traced up through clock
# gates and buffers to the mux output or a port.
proc clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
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
  return open
}

set lengths {}
for {set chain 0} {$chain < $chain_target} {incr chain} {
  set source [[block] findBTerm "scan_in\[$chain\]"]
  if {$source eq "NULL" || [$source getNet] eq "NULL"} {
    fail "scan: chain $chain has no scan_in\[$chain\]"
    continue
  }
  set net [$source getNet]
  set length 0
  set last_flop {}
  set ending {}
  set ending_latch {}
  while {1} {
    set next {}
    foreach load [loads_through_buffers $net] {
      lassign $load inst pin
      if {$inst eq "port"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) ||
          ($pin eq "D" && [string match DLL* $master] && [string match scan_lockup_* [$inst getName]])} {
        lappend next $inst
      }
    }
    if {[llength $next] != 1} {
      set ending $net
      break
    }
    set inst [lindex $next 0]
    set master [[$inst getMaster] getName]
    if {[string match DLL* $master]} {
      if {$last_flop eq {} || [clock_net $inst] ne [clock_net $last_flop]} {
        fail "scan: chain $chain latch [$inst getName] is not on the clock of the flop before it"
      }
      set net [[$inst findITerm Q] getNet]
      set ending_latch $inst
    } else {
      if {[dict get $scan_flops [$inst getName]]} {
        fail "scan: [$inst getName] is on two chains"
        break
      }
      dict set scan_flops [$inst getName] 1
      if {$last_flop ne {} && [clock_net $last_flop] ne [clock_net $inst] &&
          $ending_latch eq {}} {
        fail "scan: chain $chain changes clock at [$inst getName] without a lockup latch"
      }
      set ending_latch {}
      set last_flop $inst
      set net [[$inst findITerm QN] getNet]
      incr length
    }
  }
  lappend lengths $length

  if {$ending_latch eq {}} {
    fail "scan: chain $chain does not end on a lockup latch"
  }
  if {$last_flop ne {} && [string match *u_stage1 [$last_flop getName]]} {
    fail "scan: chain $chain ends on the synchronizer stage [$last_flop getName]"
  }
  set sink_ok 0
  foreach load [loads_through_buffers $ending] {
    lassign $load inst pin
    if {$level eq "cdp_channel" && $inst eq "port" && $pin eq "scan_out\[$chain\]"} {
      set sink_ok 1
    }
    if {$level eq "greiz_cdp" && $inst ne "port" && [$inst getName] eq "u_channel0" && $pin eq "scan_in\[$chain\]"} {
      set sink_ok 1
    }
  }
  if {!$sink_ok} {
    fail "scan: chain $chain does not reach its sink"
  }
}

set orphans 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr orphans
  }
}
if {$orphans} {
  fail "scan: $orphans scan flops on no chain"
}
if {[llength $lengths] == $chain_target} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    fail "scan: chain lengths $lengths differ by $spread"
  } elseif {$orphans == 0} {
    pass "scan: $chain_target chains of $lengths flops, every scan flop on one chain"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach line $passes {
  puts "PASS $line"
}
foreach line $failures {
  puts "FAIL $line"
}
if {[llength $failures]} {
  puts "CHECK FLOORPLAN FAIL: $level $stage, [llength $failures] failures"
  exit 1
}
puts "CHECK FLOORPLAN PASS: $level $stage, [llength $passes] checks"
