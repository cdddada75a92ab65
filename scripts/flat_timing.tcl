# ============================================================================
# flat_timing.tcl : flat timing of the top with its partitions
# ============================================================================

set project    [file normalize [file join [file dirname [info script]] ..]]
set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set flat_level $::env(FLAT_LEVEL)
set out        $::env(FLAT_OUT)
set copies     {u_channel0 u_channel1 u_channel2 u_channel3}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    fail "$what: no file '$path'"
  }
}

if {$mode ni {fast standard shift capture}} {
  fail "unknown mode '$mode'"
}
if {$corner ni {SS FF}} {
  fail "unknown corner '$corner'"
}
if {$flat_level ni {greiz_cdp cdp_channel}} {
  fail "unknown level '$flat_level'"
}
file mkdir $out
set label ${mode}_$corner

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set partition_netlist $::env(PARTITION_NETLIST)
set partition_spef    $::env(PARTITION_SPEF)
need_file $partition_netlist "partition netlist"
need_file $partition_spef    "partition SPEF"

# A top without SPEF is timed only as a trial, on its placed netlist, and
# its own nets then carry no parasitics.
set trial 0
if {$flat_level eq "greiz_cdp"} {
  set top_netlist $::env(TOP_NETLIST)
  set top_spef    $::env(TOP_SPEF)
  need_file $top_netlist "top netlist"
  if {$top_spef eq "none"} {
    set trial 1
    puts "TRIAL top nets without parasitics, no top SPEF given"
  } else {
    need_file $top_spef "top SPEF"
  }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit's lists come from the flow's own corner_libraries. The SRAM views
# are typical only and are read at both corners.
set ::env(LEVEL) cdp_channel
set ::env(BUILD) $out
source [file join $project flow scripts common.tcl]

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $partition_netlist
if {$flat_level eq "greiz_cdp"} {
  read_verilog $top_netlist
}
if {[catch {link_design $flat_level} message]} {
  fail "$flat_level does not link: $message"
}

# Physical cells (taps, fillers, decaps) have no Liberty and stay black boxes.
set unknown {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set cell [get_property $inst ref_name]
  if {![string match {TAPCELL*} $cell] && ![string match {FILLER*} $cell] && ![string match {DECAP*} $cell]} {
    dict set unknown $cell 1
  }
}
foreach cell [dict keys $unknown] {
  if {![llength [get_lib_cells -quiet */$cell]]} {
    fail "$cell has no Liberty view"
  }
}

if {$flat_level eq "greiz_cdp"} {
  if {!$trial} {
    read_spef $top_spef
  }
  foreach copy $copies {
    read_spef -path $copy $partition_spef
  }
} else {
  read_spef $partition_spef
}

# A driver with loads and no parasitics fails the run. A trial leaves out
# the top's own nets and the nets that the top drives into a partition.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$trial && (![string match {u_channel[0-9]/*} $name] || [get_property $pin direction] ne "output")} {
    continue
  }
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    continue
  }
  incr bare
  puts "no parasitics on $name"
}
if {$bare} {
  fail "$bare loaded drivers without parasitics"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The level's own mode file is read as the sign-off run reads it, with the
# tree built. At the top, the clocks come from the top's ports alone.
set ::clock_tree_built 1
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "$project/constraints"}]
set sdc_file [file join $sdc_dir ${flat_level}_$mode.sdc]
need_file $sdc_file "constraints"

# greiz_cdp_partitions.tcl holds the partitions' clock pins and checks their
# scan_en pins so that the timing views fit the mode. In a flat session the
# partitions are netlists, whose own mux settings do that, and a
# hierarchical pin has no logic value, so the file is skipped.
rename source source_file
proc source {args} {
  if {[file tail [lindex $args end]] eq "greiz_cdp_partitions.tcl"} {
    puts "skipped [lindex $args end] in the flat session"
    return
  }
  uplevel 1 [list source_file {*}$args]
}

# Shift holds scan_en at 1, and a kit clock gate whose SE is held at 1 passes
# no rising edge in OpenSTA, which would leave its registers untimed and out
# of the mean arrival of the port budgets. SE is held at 0 at every gate
# outside the clock muxes before the constraints are read, with ENA left
# free, so that the gates pass every edge of scan_clk.
if {$mode eq "shift"} {
  set test_enables {}
  foreach pin [get_pins -hierarchical -quiet -filter "lib_pin_name == SE"] {
    set gate [get_cells -of_objects $pin]
    if {[string match *u_clock_mux/* [get_full_name $gate]]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $gate -filter "lib_pin_name == GCLK"]]} {
      lappend test_enables $pin
    }
  }
  if {[llength $test_enables]} {
    set_case_analysis 0 $test_enables
  }
  puts "shift: SE held at 0 at [llength $test_enables] clock gates"
}

if {[catch {read_sdc $sdc_file} message]} {
  fail "$sdc_file: $message"
}
puts "constraints $sdc_file"

# Each partition copy gets its own mux and test settings, and its own
# crossing exceptions, by its instance. Its port budgets are left out,
# because its ports are now wires of the top, and its SRAMs get their derate.
if {$flat_level eq "greiz_cdp"} {
  set ::sdc_typical_macros {fakeram7_256x32}
  foreach copy $copies {
    current_instance $copy
    foreach file {cdp_modes.tcl cdp_crossings.tcl} {
      set path [file join $sdc_dir $file]
      if {[catch {uplevel #0 [list source $path]} message]} {
        fail "$copy $file: $message"
      }
    }
    current_instance
  }
  if {[catch {uplevel #0 [list source [file join $sdc_dir cdp_derates.tcl]]} message]} {
    fail "cdp_derates.tcl: $message"
  }
  puts "partition constraints cdp_modes.tcl, cdp_crossings.tcl on $copies"

  # The top's budgets build OpenSTA's clock network before the copies' mux
  # inputs are disabled, and the network is not rebuilt on its own. Setting
  # the clocks propagated again rebuilds it, so that check_setup sees the
  # stopped inputs.
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Setup is judged at SS only, hold at both corners.
set checks {min hold}
if {$corner eq "SS"} {
  set checks {max setup min hold}
}

set summary [open [file join $out $label.summary] w]
set report  [file join $out $label.rpt]
file delete -force $report

foreach {side check} $checks {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set ends  [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "$label $check: no timed path"
  }
  set first [lindex $ends 0]
  set endpoint [get_full_name [get_property $first endpoint]]
  puts $summary [format "%s %s %s wns %.2f tns %.2f endpoint %s" $mode $corner $check $worst $total $endpoint]
  puts [format "%s %s %s: wns %.2f ps, tns %.2f ps, worst endpoint %s" $mode $corner $check $worst $total $endpoint]

  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
}
check_setup -verbose >> $report

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------

if {$corner eq "SS" && $mode in {fast standard shift}} {
  source_file [file join $project scripts clock_insertion.tcl]
}

close $summary
puts "DONE $label"
