#!/usr/bin/env tclsh
# ============================================================================
# ir_total.tcl : static IR drop of both levels added per rail
# ============================================================================

package require json

# Each level's figure is read from the report of its own sign-off run.
set project [file normalize [file join [file dirname [info script]] ..]]
set reports [dict create \
  cdp_channel $project/build/signoff/cdp_channel/report.json \
  greiz_cdp   $project/build/signoff/greiz_cdp/report.json]
foreach {level path} $argv {
  if {![dict exists $reports $level]} {
    puts "FAIL unknown level '$level'"
    exit 1
  }
  dict set reports $level $path
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# ----------------------------------------------------------------------------
# Worst drop of each rail at each level
# ----------------------------------------------------------------------------

set drops {}
dict for {level path} $reports {
  if {![file readable $path]} {
    fail "$level: no sign-off report $path"
    continue
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} report]} {
    fail "$level: $path is not readable JSON"
    continue
  }
  # A level's report comes from its own configuration or from an ECO's.
  if {![dict exists $report name] ||
      [dict get $report name] ni [list $level ${level}_ring_mux ${level}_power ${level}_handshake]} {
    fail "$level: $path is the report of another design"
    continue
  }
  if {![dict exists $report checks ir items]} {
    fail "$level: $path holds no IR result"
    continue
  }
  # An open check ran and measured, its miss being on the pending list.
  set status [dict get $report checks ir status]
  if {$status ni {pass fail open}} {
    fail "$level: IR check ended as '$status' in $path"
    continue
  }
  foreach item [dict get $report checks ir items] {
    if {![regexp {^drop/(\S+)$} [dict get $item name] -> rail]} {
      continue
    }
    if {![regexp {^([0-9.]+) %} [dict get $item text] -> percent]} {
      fail "$level $rail: no drop in '[dict get $item text]'"
      continue
    }
    dict set drops $rail $level $percent
  }
}

# ----------------------------------------------------------------------------
# Sum per rail
# ----------------------------------------------------------------------------

set limit 2.5
if {![dict size $drops]} {
  fail "no rail found in any report"
}
puts [format "%-6s %14s %14s %10s %8s" rail "cdp_channel %" "greiz_cdp %" "sum %" "limit %"]
dict for {rail levels} $drops {
  set sum 0.0
  set shown {}
  foreach level {cdp_channel greiz_cdp} {
    if {[dict exists $levels $level]} {
      set sum [expr {$sum + [dict get $levels $level]}]
      lappend shown [format %.3f [dict get $levels $level]]
    } else {
      lappend shown missing
    }
  }
  puts [format "%-6s %14s %14s %10.3f %8.1f" $rail {*}$shown $sum $limit]
  if {"missing" in $shown} {
    fail "$rail: no drop at [expr {[lindex $shown 0] eq "missing" ? "cdp_channel" : "greiz_cdp"}]"
  } elseif {$sum > $limit} {
    fail "$rail: drops add to [format %.3f $sum] %, over $limit %"
  }
}

if {$failures} {
  puts "IR TOTAL FAIL: $failures failures"
  exit 1
}
puts "IR TOTAL PASS"
