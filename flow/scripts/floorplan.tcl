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
} else {
  # The partitions sit in a row on the south edge under the north band. The
  # top's own region at the west end takes its width from the area, but at
  # least two turned histogram SRAMs side by side.
  set partition_master [[ord::get_db] findMaster cdp_channel]
  set partition_width  [microns [$partition_master getWidth]]
  set partition_height [microns [$partition_master getHeight]]
  set core_height [snap_up [expr {$partition_height + $band_height}]]

  set hist_length [microns [[[ord::get_db] findMaster $hist_master] getHeight]]
  set west_min    [expr {2 * $hist_length + $hist_gap + $macro_halo_x}]
  set west_width  [snap_across [expr {max($own_area / $core_height, $west_min)}]]
  set core_width  [snap_across [expr {$west_width + 4 * ($channel_width + $partition_width)}]]
  puts [format "top region %.2f um wide, partitions %.2f x %.2f um" \
    $west_width $partition_width $partition_height]
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform/openRoad/make_tracks.tcl

puts [format "die %.3f x %.3f um, core %.3f x %.3f um, aspect %.2f" \
  $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]

save_stage 2_floorplan
