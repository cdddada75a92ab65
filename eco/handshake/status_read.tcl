# ============================================================================
# status_read.tcl : CAL_STATUS reads the flags with their events
# ============================================================================

# Sourced by swap.tcl at the top. Every flop holds its signal itself and
# gives its complement on QN, so the read mux takes ~flag from the flag's
# QN net. Each read load of that net moves to ~(flag | event), an AND of
# the flag's and the event's QN nets. The flag's own update logic keeps
# the flag alone. SELECT_ERR needs no change: its event is a CAL_SELECT
# write, which no read meets.
set status_events {
  1 u_cal_engine/done$_SDFF_PN0_
  2 u_cal_histogram/saturated$_SDFF_PN0_
  3 u_cal_engine/flat$_SDFF_PN0_
  4 u_cal_lane_select/order_error$_SDFF_PN0_
}

# Register pins reached from a net through logic, as pin names
proc reached_pins {net {depth 0}} {
  if {$depth > 16} {
    error "logic from [$net getName] deeper than 16 cells"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || [[$inst getMaster] isBlock]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pins {*}[reached_pins [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $pins]
}

# Register names keep the netlist's escaped brackets.
proc flag_pin {bit pin} {
  return [expr {$pin eq "u_cal_regs/status_flags\\\[$bit\\\]\$_SDFF_PN0_/D"}]
}

proc read_pin {bit pin} {
  set prefix "u_cal_regs/reg_rdata\\\[$bit\\\]\$"
  return [expr {[string first $prefix $pin] == 0 && [string match */D $pin]}]
}

foreach {bit event_name} $status_events {
  set flag [find_inst "u_cal_regs/status_flags\\\[$bit\\\]\$_SDFF_PN0_"]
  set event [find_inst $event_name]
  set flag_n [pin_net $flag QN]

  # Each load of the flag's QN net feeds the flag's update, the read mux
  # or the scan chain's next flop.
  set moved {}
  foreach iterm [$flag_n getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal] || [regexp {^(DFF|SDF|DLL)} [[$load getMaster] getName]]} {
      continue
    }
    set update 0
    set read 0
    set other {}
    foreach output [$load getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach pin [reached_pins [$output getNet]] {
        if {[flag_pin $bit $pin]} {
          incr update
        } elseif {[read_pin $bit $pin]} {
          incr read
        } elseif {![string match */SI $pin]} {
          lappend other $pin
        }
      }
    }
    if {$update && $read} {
      error "[$load getName] on [$flag_n getName] feeds both the flag and the read of bit $bit"
    }
    if {$read} {
      lappend moved $iterm
    } elseif {!$update && [llength $other]} {
      error "[$load getName] on [$flag_n getName] reaches neither the flag nor the read of bit $bit: $other"
    }
  }
  if {![llength $moved]} {
    error "no read load on [$flag_n getName] for bit $bit"
  }

  set either [new_cell "u_cal_regs/eco_status_read_$bit" AND2x2_ASAP7_75t_R $flag]
  connect $either A $flag_n
  connect $either B [pin_net $event QN]
  connect $either Y [new_net "u_cal_regs/status_read_$bit"]
  foreach iterm $moved {
    connect [$iterm getInst] [[$iterm getMTerm] getName] [pin_net $either Y]
  }
  puts [format "CAL_STATUS bit %d: %s moved from %s to %s & %s/QN" $bit \
    [join [lmap iterm $moved {iterm_name $iterm}] {, }] [$flag_n getName] [$flag_n getName] [$event getName]]
}
