# ============================================================================
# slvt_share.tcl : SLVT share of the routed partition and top
# ============================================================================

set project [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set partition_build [setting PARTITION_BUILD $project/build/cdp_channel]
set top_build       [setting TOP_BUILD       $project/build/greiz_cdp]
set limit           [setting SLVT_LIMIT      32.0]

# Cells of one routed database by threshold, and its partition instances.
# Taps, fill and decaps are left out, because the fill alone outnumbers the
# logic cells and would dilute the share.
proc count_cells {path} {
  if {![file readable $path]} {
    error "$path cannot be read"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set counts [dict create cells 0 R 0 L 0 SL 0 partitions 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {$name eq "cdp_channel"} {
        dict incr counts partitions
      }
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      error "$name in $path has no known threshold"
    }
    dict incr counts cells
    dict incr counts $vt
  }
  odb::dbDatabase_destroy $db
  if {[dict get $counts cells] == 0} {
    error "$path holds no standard cells"
  }
  return $counts
}

# ----------------------------------------------------------------------------
# Counts of the final databases
# ----------------------------------------------------------------------------

set status [catch {
  if {![string is double -strict $limit]} {
    error "SLVT_LIMIT $limit is not a number"
  }
  set partition [count_cells $partition_build/12_final.odb]
  set top       [count_cells $top_build/12_final.odb]
  set copies [dict get $top partitions]
  if {$copies != 4} {
    error "$top_build/12_final.odb holds $copies partitions, expected 4"
  }
  set whole [dict create]
  foreach key {cells R L SL} {
    dict set whole $key [expr {[dict get $top $key] + $copies * [dict get $partition $key]}]
  }
} message]
if {$status} {
  puts "SLVT SHARE FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------

puts "partition $partition_build/12_final.odb"
puts "top       $top_build/12_final.odb"
puts [format "%-22s %8s %8s %8s %8s %7s %6s" level cells RVT LVT SLVT share limit]
set misses {}
foreach {label counts} [list "cdp_channel" $partition "greiz_cdp own cells" $top \
                             "greiz_cdp with 4 x P" $whole] {
  set share [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]
  puts [format "%-22s %8d %8d %8d %8d %6.1f%% %5.1f%%" $label [dict get $counts cells] \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $limit]
  if {$share > $limit} {
    lappend misses [format "%s %.1f%%" $label $share]
  }
}

if {[llength $misses]} {
  puts "SLVT SHARE FAIL: [join $misses {, }] over $limit%"
  exit 1
}
puts "SLVT SHARE PASS: every figure at most $limit%"
