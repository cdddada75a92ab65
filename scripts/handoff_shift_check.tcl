# ============================================================================
# handoff_shift_check.tcl : hand-off shift SDC against flat timing
# ============================================================================

# common.tcl sets level, so the level checked is read after it.
set ::env(LEVEL) cdp_channel
set ::env(BUILD) [pwd]
source [file join $::env(PROJECT_DIR) flow scripts common.tcl]

set level   $::env(CHECK_LEVEL)
set corner  $::env(CHECK_CORNER)
set views   $::env(CHECK_VIEWS)
set sdc_dir $::env(CHECK_SDC)
set flat    $::env(CHECK_FLAT)
set copies  {u_channel0 u_channel1 u_channel2 u_channel3}

proc fail {message} {
  puts "HANDOFF SHIFT CHECK FAIL $::level $::corner: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "no file $path"
  }
}

if {$level ni {greiz_cdp cdp_channel} || $corner ni {SS FF}} {
  fail "unknown level or corner"
}

# Setup is compared at SS and hold at FF, as flat timing judges them.
set check [dict get {SS setup FF hold} $corner]
set side  [dict get {setup max hold min} $check]

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

set levels [expr {$level eq "greiz_cdp" ? {cdp_channel greiz_cdp} : {cdp_channel}}]
foreach name $levels {
  need_file [file join $views $name $name.v]
  need_file [file join $views $name $name.spef]
  need_file [file join $sdc_dir $name ${name}_shift.sdc]
  read_verilog [file join $views $name $name.v]
}
if {[catch {link_design $level} message]} {
  fail "$level does not link: $message"
}
if {$level eq "greiz_cdp"} {
  read_spef [file join $views greiz_cdp greiz_cdp.spef]
  foreach copy $copies {
    read_spef -path $copy [file join $views cdp_channel cdp_channel.spef]
  }
} else {
  read_spef [file join $views cdp_channel cdp_channel.spef]
}

# ----------------------------------------------------------------------------
# Delivered constraints
# ----------------------------------------------------------------------------

# Whole commands of an SDC, with the lines that write_sdc continues joined
proc sdc_commands {path} {
  set file [open $path]
  set commands {}
  set command ""
  foreach line [split [read $file] \n] {
    append command $line \n
    if {[info complete $command] && ![string match {*\\} $line]} {
      set text [string trim $command]
      if {$text ne "" && ![string match #* $text]} {
        lappend commands $text
      }
      set command ""
    }
  }
  close $file
  return $commands
}

proc read_commands {commands name} {
  set path [file join $::env(CHECK_OUT) ${::level}_${::corner}_$name]
  set file [open $path w]
  puts $file [join $commands \n]
  close $file
  if {[catch {read_sdc $path} message]} {
    fail "$path: $message"
  }
}

# At the top, the commands on the partitions' pins are left out, as flat
# timing leaves out the file that holds them, because a hierarchical pin
# held at 0 would stop clk_fast and clk_std at the partitions' mux
# synchronizers. Each copy then takes the partition's mux and test
# settings, exceptions and derates by its instance, and neither its clocks
# nor its budgets, since its ports are wires of the top.
set partition_sdc [sdc_commands [file join $sdc_dir cdp_channel cdp_channel_shift.sdc]]
if {$level eq "greiz_cdp"} {
  set kept {}
  set dropped 0
  foreach command [sdc_commands [file join $sdc_dir greiz_cdp greiz_cdp_shift.sdc]] {
    if {[regexp {^set_(case_analysis|disable_timing) } $command] && [regexp {u_channel[0-9]+/} $command]} {
      incr dropped
    } else {
      lappend kept $command
    }
  }
  read_commands $kept greiz_cdp_shift.sdc
  set budgets $kept
  puts "greiz_cdp_shift.sdc: [llength $kept] commands read, $dropped on partition pins left out"

  set inner {}
  foreach command $partition_sdc {
    if {[regexp {^(set_units|set_case_analysis|set_disable_timing|set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_timing_derate) } $command]} {
      lappend inner $command
    }
  }
  foreach copy $copies {
    current_instance $copy
    read_commands $inner $copy.sdc
    current_instance
  }
  puts "cdp_channel_shift.sdc: [llength $inner] of [llength $partition_sdc] commands read on $copies"
  set_propagated_clock [all_clocks]
} else {
  read_commands $partition_sdc cdp_channel_shift.sdc
  set budgets $partition_sdc
}

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------

proc path_at_port {path} {
  return [expr {[[get_property $path startpoint] is_top_level_port] || [[get_property $path endpoint] is_top_level_port]}]
}

set worst [worst_slack -$side]
set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  fail "no timed $check path"
}
set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
set at_port  [path_at_port [lindex $paths 0]]
report_checks -path_delay $side -group_path_count 1 -digits 2 > [file join $::env(CHECK_OUT) ${level}_$corner.rpt]

set summary [file join $flat shift_$corner.summary]
need_file $summary
set file [open $summary]
set flat_line [regexp -inline -line "^shift $corner $check wns (-?\[0-9.\]+) tns \\S+ endpoint (\\S+)$" [read $file]]
close $file
if {![llength $flat_line]} {
  fail "no shift $check figure in $summary"
}
lassign $flat_line -> flat_worst flat_endpoint
set flat_end [get_ports -quiet $flat_endpoint]
if {![llength $flat_end]} {
  set flat_end [get_pins -quiet $flat_endpoint]
}
if {![llength $flat_end]} {
  fail "flat timing's worst endpoint $flat_endpoint is not in the netlist"
}
set faults {}
set flat_at_port 0
set paths [find_timing_paths -path_delay $side -to $flat_end]
if {[llength $paths]} {
  set flat_at_port [path_at_port [lindex $paths 0]]
} else {
  lappend faults "no $check check at flat timing's worst endpoint $flat_endpoint"
}

# The delivered budgets count from the register nearest the mean arrival at
# SS, at the top over the top's own registers as sign-off counts them. Flat
# timing takes the register nearest the mean of every register of the flat
# design, at its own corner. A path from or to a port therefore moves by the
# distance between the two reference pins' arrivals, which is measured here
# and allowed where either worst path has a port. Otherwise the two must
# agree to the 0.01 ps that flat timing prints.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set words [at_mean_arrival scan_clk]
if {[llength $words] != 4} {
  fail "scan_clk has no mean arrival"
}
set flat_reference [lindex $words end]
set references {}
foreach command $budgets {
  if {[regexp {^set_(input|output)_delay } $command]} {
    foreach {-> name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $command] {
      dict set references $name 1
    }
  }
}
if {![dict size $references]} {
  fail "no reference pin in the delivered budgets"
}
set offset 0.0
foreach name [dict keys $references] {
  set pin [get_pins $name]
  set distance 0.0
  foreach arrival {arrival_max_rise arrival_min_rise} {
    if {[catch {expr {abs([get_property $pin $arrival] - [get_property $flat_reference $arrival])}} apart]} {
      fail "no clock arrival at $name"
    }
    set distance [expr {max($distance, $apart)}]
  }
  set offset [expr {max($offset, $distance)}]
  puts [format "reference pin %s, flat timing's %s, %.2f ps apart" $name [get_full_name $flat_reference] $distance]
}
set tolerance [expr {0.01 + (($at_port || $flat_at_port) ? $offset : 0.0)}]

# ----------------------------------------------------------------------------
# Untimed registers
# ----------------------------------------------------------------------------

# check_setup names unconstrained endpoints and unclocked registers, but
# not a register behind a gate that passes no rising edge. Such a register
# has a data pin that is not held constant and has no setup check. The
# objects that check_setup names are compared with those of flat timing's
# own check_setup, at the end of its report.
proc setup_warnings {text} {
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) [0-9]+ .+\.$} $line]} {
      continue
    }
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend names $name
    } elseif {[string trim $line] ne ""} {
      fail "check_setup line not understood: $line"
    }
  }
  return $names
}

with_output_to_variable setup_report { check_setup -verbose }
set warned [setup_warnings $setup_report]
foreach line [regexp -all -inline -line {^Warning: There .*$} $setup_report] {
  puts "check_setup: $line"
}

set report [file join $flat shift_$corner.rpt]
need_file $report
set file [open $report]
set flat_report [read $file]
close $file
set start [string first "Warning: There " $flat_report]
set flat_warned [expr {$start < 0 ? {} : [setup_warnings [string range $flat_report $start end]]}]
set extra {}
foreach name $warned {
  if {$name ni $flat_warned} {
    lappend extra $name
  }
}
foreach name [lrange $extra 0 9] {
  puts "check_setup, not in flat timing: $name"
}

set untimed {}
set data_pins [all_registers -data_pins]
foreach pin $data_pins {
  if {[sta::pin_sim_logic_value $pin] ne "X"} {
    continue
  }
  if {[get_property $pin slack_max] eq "INF"} {
    dict set untimed [get_full_name [$pin instance]] [get_full_name $pin]
  }
}
foreach {register pin} [lrange $untimed 0 19] {
  puts "no setup check: $pin"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set difference [expr {$worst - $flat_worst}]
set kind [expr {($at_port || $flat_at_port) ? "port path" : "register path"}]
puts [format "%s %s shift %s: delivered %.2f ps at %s, flat %.2f ps at %s, difference %.2f ps, tolerance %.2f ps (%s)" \
  $level $corner $check $worst $endpoint $flat_worst $flat_endpoint $difference $tolerance $kind]
puts [format "%s %s: check_setup names %d objects (flat timing %d, %d not among them), %d registers without a setup check" \
  $level $corner [llength $warned] [llength $flat_warned] [llength $extra] [dict size $untimed]]

if {[llength $extra]} {
  lappend faults "check_setup names [llength $extra] objects that flat timing does not"
}
if {[dict size $untimed]} {
  lappend faults "[dict size $untimed] registers without a setup check"
}
if {abs($difference) > $tolerance} {
  lappend faults [format "worst %s %.2f ps against flat %.2f ps" $check $worst $flat_worst]
}
if {[llength $faults]} {
  fail [join $faults {, }]
}
puts "HANDOFF SHIFT CHECK PASS $level $corner"
