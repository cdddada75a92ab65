# ============================================================================
# trial_trunk.tcl : clk_fast trunk to P3 and one partition tree
# ============================================================================

# Run once with LEVEL=greiz_cdp for the trunk, then with LEVEL=cdp_channel
# for the tree, which reads the trunk's P3 tap from TRUNK_TAPS. Both time
# mode fast at SS (0.63 V, 100 C).

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] trunk.tcl]

set taps_file $::env(TRUNK_TAPS)

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc pin_slew {name} {
  return [get_property [get_pins $name] slew_max_rise]
}

# Nets and sink pins of the clock network below a net, through buffers,
# inverters and clock gates. With gates off, only buffers and inverters
# are followed. Sinks are register clock pins and macro pins, so the dummy
# loads that the tree builder adds for balance are left out.
proc clock_cone {net {through_gates 1}} {
  set nets [list $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pattern [expr {$through_gates ? {^(BUF|INV|ICG)} : {^(BUF|INV)}}]
    if {[regexp $pattern $master]} {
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

if {$level eq "greiz_cdp"} {

  # ==========================================================================
  # Trunk in the top
  # ==========================================================================

  open_stage 9_place
  set ::clock_tree_built 1
  read_constraints fast

  # The estimator takes the clock RC only for nets that drive clock cells
  # and the signal RC for nets that reach a clock pin, as the partition pins
  # on the trunk do. Both are set to M6, where the trunk runs.
  set_wire_rc -layer M6

  set tap_pins [build_trunk clk_fast]
  detailed_placement
  balance_trunk clk_fast $tap_pins
  detailed_placement
  check_placement
  estimate_parasitics -placement

  # --------------------------------------------------------------------------
  # Delay to each tap
  # --------------------------------------------------------------------------

  set figures {}
  dict for {label iterms} $tap_pins {
    foreach iterm $iterms {
      set name [iterm_name $iterm]
      puts "arrival at $name"
      report_arrival $name
      dict set figures $name [list $label [pin_arrival $name] [pin_slew $name]]
    }
  }

  # The same trunk without the 5% derates of the constraints
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late  1.0 $kind
  }
  dict for {name entry} $figures {
    dict lappend figures $name [pin_arrival $name]
  }

  # The same trunk, derated, with the double-width wire of the trunk rule
  # taken at half the M6 resistance and the M6 capacitance.
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 0.95 $kind
    set_timing_derate -late  1.05 $kind
  }
  lassign [est::dblayer_wire_rc [[ord::get_db_tech] findLayer M6]] resistance capacitance
  set_wire_rc -resistance [expr {$resistance * 1e-9 / 2}] -capacitance [expr {$capacitance * 1e9}]
  estimate_parasitics -placement
  dict for {name entry} $figures {
    dict lappend figures $name [pin_arrival $name]
  }

  set handle [open $taps_file w]
  puts $handle [format "%-10s %-36s %9s %9s %12s %9s" tap pin rise_ps slew_ps nominal_ps wide_ps]
  dict for {name entry} $figures {
    puts $handle [format "%-10s %-36s %9.1f %9.1f %12.1f %9.1f" [lindex $entry 0] $name {*}[lrange $entry 1 end]]
  }
  close $handle
  puts [read [open $taps_file]]

  set trunk_cells 0
  foreach inst [[block] getInsts] {
    if {[string match trunk_clk_fast_* [$inst getName]]} {
      incr trunk_cells
    }
  }
  puts "trunk cells $trunk_cells"

  save_stage 10_trunk

} else {

  # ==========================================================================
  # Leaf tree in the partition
  # ==========================================================================

  # The trunk drives the clock pin, and that delay is already in the trunk
  # figure. The pin therefore gets no driving cell, only the slew that the
  # trunk delivers at P3.
  set ::env(SDC_NO_DRIVER) 1
  open_stage 9_place
  read_constraints fast

  set trunk_delay {}
  set handle [open $taps_file]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "u_channel3"} {
      lassign $line label pin trunk_delay trunk_slew trunk_nominal trunk_wide
    }
  }
  close $handle
  if {$trunk_delay eq {}} {
    error "no P3 tap in $taps_file"
  }
  set_input_transition $trunk_slew [get_ports clk_fast]

  # Leaf nets reach register clock pins, so the estimator gives them the
  # signal RC. Both are set to M5.
  set_wire_rc -layer M5

  # --------------------------------------------------------------------------
  # Clock cells
  # --------------------------------------------------------------------------

  # Synthesis maps the register clock gates to RVT. They sit in the tree,
  # so they become SLVT like every other clock cell.
  set gates 0
  foreach inst [[block] getInsts] {
    if {[regexp {^(ICGx\d+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> stem]} {
      $inst swapMaster [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
      incr gates
    }
  }
  puts "clock gates to SLVT: $gates"

  # --------------------------------------------------------------------------
  # Tree below both mux outputs
  # --------------------------------------------------------------------------

  # The tree builder would put the SRAMs on a macro tree of their own, which
  # clocks them well before the registers. Their clock pins are taken off
  # the net here and joined to the register tree afterwards.
  set srams {}
  foreach inst [instances_of $bank_master] {
    set pin [$inst findITerm clk]
    lappend srams $pin
    $pin disconnect
  }

  set core_net [[[block] findInst u_clock_mux/u_combine] findITerm Y]
  set core_net [$core_net getNet]
  set ring_net [[[[block] findInst u_clock_mux/u_ring_mux] findITerm Y] getNet]
  set tree_nets {}
  foreach net [list $core_net $ring_net] {
    foreach below [lindex [clock_cone $net] 0] {
      lappend tree_nets [$below getName]
    }
  }
  puts "tree nets: [llength $tree_nets]"

  # Gated nets are listed too, since a net left off the list gets no tree.
  clock_tree_synthesis \
    -root_buf          BUFx12_ASAP7_75t_SL \
    -buf_list          {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -clk_nets          $tree_nets \
    -sink_clustering_enable \
    -repair_clock_nets

  # --------------------------------------------------------------------------
  # SRAM clock pins on the register tree
  # --------------------------------------------------------------------------

  # Each SRAM joins the ungated leaf net whose driver stands nearest to it.
  set leaves {}
  foreach net [lindex [clock_cone $core_net 0] 0] {
    foreach iterm [$net getITerms] {
      if {[regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  foreach pin $srams {
    lassign [iterm_center $pin] x y
    set nearest {}
    set distance 1e9
    foreach net $leaves {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [iterm_center $iterm] leaf_x leaf_y
          set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
          if {$d < $distance} {
            set nearest $net
            set distance $d
          }
        }
      }
    }
    $pin connect $nearest
    puts [format "%s on %s, driver %.1f um away" [iterm_name $pin] [$nearest getName] $distance]
  }

  detailed_placement
  check_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # --------------------------------------------------------------------------
  # Insertion and skew at SS
  # --------------------------------------------------------------------------

  report_clock_latency -clocks clk_fast
  report_clock_skew -setup

  proc tree_figures {core_net} {
    set sinks [lindex [clock_cone $core_net] 1]
    set early 1e9
    set late 0.0
    set worst_slew 0.0
    foreach iterm $sinks {
      set name [iterm_name $iterm]
      set arrival [pin_arrival $name]
      if {$arrival < $early} {
        set early $arrival
        set early_pin $name
      }
      if {$arrival > $late} {
        set late $arrival
        set late_pin $name
      }
      set worst_slew [expr {max($worst_slew, [pin_slew $name])}]
    }
    set mux [pin_arrival u_clock_mux/u_combine/Y]
    puts [format "pin to mux output    %7.1f ps" $mux]
    puts [format "earliest sink        %7.1f ps  %s" $early $early_pin]
    puts [format "latest sink          %7.1f ps  %s" $late $late_pin]
    puts [format "sink spread          %7.1f ps  over %d clock pins" [expr {$late - $early}] [llength $sinks]]
    puts [format "worst sink slew      %7.1f ps" $worst_slew]
    return [list $mux $early $late]
  }

  puts "\nfast mode at SS, 5% late derate of the constraints"
  lassign [tree_figures $core_net] mux early late
  foreach pin $srams {
    puts [format "%-40s %7.1f ps" [iterm_name $pin] [pin_arrival [iterm_name $pin]]]
  }
  puts [format "P3 insertion         %7.1f ps  = trunk %.1f + partition %.1f" \
    [expr {$trunk_delay + $late}] $trunk_delay $late]
  puts [format "P3 insertion, wide   %7.1f ps  = trunk %.1f + partition %.1f" \
    [expr {$trunk_wide + $late}] $trunk_wide $late]

  set cells 0
  set slvt 0
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  puts [format "slvt share %.1f%% (%d of %d cells)" [expr {100.0 * $slvt / $cells}] $slvt $cells]

  save_stage 10_tree

  puts "\nfast mode at SS, without derates"
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late  1.0 $kind
  }
  lassign [tree_figures $core_net] mux early late
  puts [format "P3 insertion         %7.1f ps  = trunk %.1f + partition %.1f" \
    [expr {$trunk_nominal + $late}] $trunk_nominal $late]
}
