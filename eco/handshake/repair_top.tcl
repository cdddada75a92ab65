# ============================================================================
# repair_top.tcl : the ECOs' hold and slew repair, for the top's handshake ECO
# ============================================================================

# The top's hold margin is 15 ps (flow/greiz_cdp/backend.tcl). The ECO's
# touched nets that reach a release 1.2 cell are of two kinds: a new scan
# flop of the ring node drives, besides its new logic, the scan input of the
# flop that it stands before (u_ring_node/ack and u_sync_ack's second
# stage), and each CAL_STATUS flag's QN drives, besides the new AND2 of its
# read, the flag's own update logic and the next flop's scan input. On the
# placement estimate some of those loads hold by 10 to 15 ps in mode shift
# at FF. The repair keeps every release 1.2 cell untouched, so the only
# buffer it could add there goes before a load that it may not change, and
# repair_timing stops with RSZ-3009 (insert_buffer found no load it may
# drive). This stage holds each touched net with a load on a release 1.2
# cell while repair_timing runs, and frees it afterwards: those loads keep
# their slack, which the ECO goal of at least +5 ps and the sign-off command
# judge on the routed layout. The rest of the repair is the earlier ECOs'
# script, unchanged.

proc held_touched_nets {} {
  set nets {}
  foreach net [[block] getNets] {
    if {![is_touched $net] || [$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![is_new [$load getInst]]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

rename repair_timing eco_repair_timing
proc repair_timing {args} {
  set nets [held_touched_nets]
  puts "held during repair_timing: [join [lmap net $nets {$net getName}] {, }]"
  foreach net $nets {
    $net setDoNotTouch 1
  }
  set result [eco_repair_timing {*}$args]
  foreach net $nets {
    $net setDoNotTouch 0
  }
  return $result
}

source [file join [file dirname [info script]] .. ring_mux repair.tcl]
