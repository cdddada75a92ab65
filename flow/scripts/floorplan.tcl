# ============================================================================
# floorplan.tcl : die and core outline from the synthesized area
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_physical
read_timing
read_verilog [file join $build 1_synth.v]
link_design $level

# ----------------------------------------------------------------------------
# Area from synthesis
# ----------------------------------------------------------------------------

set cell_area      0.0
set macro_area     0.0
set partition_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq "cdp_channel"} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set cells 0
set flops 0
set slvt  0
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
puts [format "synthesized cells %d, flops %d, SLVT %.1f%%" $cells $flops [expr {100.0 * $slvt / $cells}]]

set own_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "cells %.1f um2, macros %.1f um2, own region %.1f um2 at %.0f%%" \
  $cell_area $macro_area $own_area [expr {100 * $utilization}]]

# Outline values snap to the site grid across and to whole row pairs up, so
# every copy of a level starts its rows on a VSS rail.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc snap_across {um} {
  global site_width
  return [expr {ceil($um / $site_width - 1e-6) * $site_width}]
}

proc snap_up {um} {
  global row_height
  return [expr {ceil($um / (2 * $row_height) - 1e-6) * 2 * $row_height}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

if {$level eq "cdp_channel"} {
  set core_height [snap_up [expr {sqrt($own_area / $aspect)}]]
  set core_width  [snap_across [expr {$own_area / $core_height}]]
  set die_width   [expr {$core_width + 2 * $core_margin}]
  set die_height  [expr {$core_height + 2 * $core_margin}]
} else {
  # An upright histogram bank sets the strip's height, and the aspect ratio
  # its length. The partitions stand in a row east of the top region.
  set hist_height [microns [[[ord::get_db] findMaster $hist_master] getHeight]]
  set core_height [snap_up [expr {$hist_height + 2 * $bank_margin}]]
  set die_height  [expr {$core_height + 2 * $core_margin}]
  set core_width  [snap_across [expr {$aspect * $die_height - 2 * $core_margin}]]
  set die_width   [expr {$core_width + 2 * $core_margin}]

  set partition_master [[ord::get_db] findMaster cdp_channel]
  set partition_width  [microns [$partition_master getWidth]]
  set partition_height [microns [$partition_master getHeight]]
  set east_width [expr {$core_width - $top_region - 4 * ($channel_width + $partition_width)}]
  set content [expr {$cell_area + $macro_area + $partition_area}]
  puts [format "top region %.2f um, partitions %.2f x %.2f um, east end %.2f um" \
    $top_region $partition_width $partition_height $east_width]
  puts [format "cells, banks and partitions %.1f um2, %.1f%% of the core before taps" \
    $content [expr {100 * $content / ($core_width * $core_height)}]]
}

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform/openRoad/make_tracks.tcl

puts [format "die %.3f x %.3f um, core %.3f x %.3f um, aspect %.2f" \
  $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]

save_stage 2_floorplan
