# ============================================================================
# corners.tcl : slow and fast corners for the stages after placement
# ============================================================================

source [file join $project flow $level backend.tcl]

# Both corners carry the SRAM and partition views of the level. Timing
# repair then sees setup at SS and hold at FF in one session.
proc open_corners {name} {
  global platform corner_macro_libs
  read_db [stage_db $name]
  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach lib [corner_libraries $kit_corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib [dict get $corner_macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_parasitics_model
}

proc worst_slack_at {scene min_max} {
  set worst 1.0
  foreach path_end [find_timing_paths -scenes $scene -path_delay $min_max -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return [expr {$worst * 1e12}]
}

# Worst setup at the slow corner and hold at both, in ps.
proc report_corners {label} {
  puts [format "%s: setup slow %.1f ps, tns %.1f ps, hold slow %.1f ps, hold fast %.1f ps" $label \
    [worst_slack_at slow max] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [worst_slack_at slow min] [worst_slack_at fast min]]
}
