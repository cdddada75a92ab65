#!/usr/bin/env bash
# ============================================================================
# run_switch_top.sh : clock switch simulation of the routed hierarchy
# ============================================================================

set -euo pipefail

usage() {
  echo "usage: $0 [--top-build DIR] [--partition-build DIR] [--out DIR]"
  echo "       [--pending FILE] [--phase-limit PS] [--switch-limit CYCLES] [--check-only]"
  echo "--check-only judges the logs of an earlier run in --out again."
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
top_build=$root/build/greiz_cdp
partition_build=$root/build/cdp_channel
out=$root/build/switchtop
pending=$root/signoff/pending
phase_limit_ps=450
switch_limit_cycles=12
check_only=0
time_limit=5400
corners="ss ff"

while [ $# -gt 0 ]; do
  case $1 in
    --top-build)       top_build=$(realpath -m "$2"); shift 2 ;;
    --partition-build) partition_build=$(realpath -m "$2"); shift 2 ;;
    --out)             out=$(realpath -m "$2"); shift 2 ;;
    --pending)         pending=$(realpath -m "$2"); shift 2 ;;
    --phase-limit)     phase_limit_ps=$2; shift 2 ;;
    --switch-limit)    switch_limit_cycles=$2; shift 2 ;;
    --check-only)      check_only=1; shift ;;
    *)                 usage ;;
  esac
done

export FLOW_HOME=${FLOW_HOME:?FLOW_HOME is not set}
openroad=${OPENROAD:-openroad}
[ -f "$pending" ] || { echo "FAIL pending list $pending not found"; exit 1; }

# ----------------------------------------------------------------------------
# Netlists, parasitics and SDF
# ----------------------------------------------------------------------------

# Both databases are copied first, so a rebuild during the run cannot mix
# two layouts.
if [ $check_only -eq 0 ]; then
  # They are named by level, since the simulation keeps one plain copy of
  # each netlist by file name.
  mkdir -p "$out/logs"
  for kind in v spef; do
    [ -f "$top_build/12_final.$kind" ] || { echo "FAIL $top_build/12_final.$kind not found"; exit 1; }
    [ -f "$partition_build/12_final.$kind" ] || { echo "FAIL $partition_build/12_final.$kind not found"; exit 1; }
    cp "$top_build/12_final.$kind" "$out/greiz_cdp.$kind"
    cp "$partition_build/12_final.$kind" "$out/cdp_channel.$kind"
  done
  printf '%-10s %s\n' top "$top_build" partition "$partition_build" > "$out/databases.txt"

  # Each SDF is written in a session of its own. The top reads the
  # partition's views of the same corner.
  sdf_jobs=()
  for corner in slow fast; do
    LEVEL=greiz_cdp BUILD=$out PARTITION_VIEWS=$partition_build/views SDF_CORNER=$corner \
      SDF_NETLIST=$out/greiz_cdp.v SDF_SPEF=$out/greiz_cdp.spef \
      SDF_FILE=$out/greiz_cdp_$corner.sdf \
      $openroad -no_init -no_splash -exit "$root/scripts/write_sdf.tcl" \
      > "$out/logs/write_sdf_greiz_cdp_$corner.log" 2>&1 &
    sdf_jobs+=($!)
    LEVEL=cdp_channel BUILD=$out SDF_CORNER=$corner \
      SDF_NETLIST=$out/cdp_channel.v SDF_SPEF=$out/cdp_channel.spef \
      SDF_FILE=$out/cdp_channel_$corner.sdf \
      $openroad -no_init -no_splash -exit "$root/scripts/write_sdf.tcl" \
      > "$out/logs/write_sdf_cdp_channel_$corner.log" 2>&1 &
    sdf_jobs+=($!)
  done
  for job in "${sdf_jobs[@]}"; do
    wait "$job" || { echo "FAIL an SDF was not written, see $out/logs"; exit 1; }
  done

  # ----------------------------------------------------------------------------
  # Mux probes of the routed top
  # ----------------------------------------------------------------------------

  # The output nets of the top's OR3 and of every copy of its ring scan mux
  # are found by instance name, and given as Icarus sees them after the
  # netlist's escaped names are made plain.
  probes=$out/cdp_probes_routed.svh
  awk '
    function plain(name) {
      sub(/^\\/, "", name)
      gsub(/[^A-Za-z0-9_]/, "_", name)
      return name
    }
    /^ [A-Za-z0-9_]+ / {
      instance = $2
      sub(/^\\/, "", instance)
      kind = ""
      if (instance == "u_clock_mux/u_combine") kind = "core"
      else if (instance == "u_clock_mux/u_ring_mux") kind = "ring"
      else if (instance ~ /^clone_[0-9]+_u_clock_mux\/u_ring_mux$/) kind = "copy"
      else if (instance ~ /^clone_[0-9]+_u_clock_mux\/u_combine$/) kind = "core copy"
    }
    kind != "" && /\.Y\(/ {
      net = $0
      sub(/.*\.Y\(/, "", net)
      sub(/[ )].*/, "", net)
      nets[kind] = nets[kind] == "" ? plain(net) : nets[kind] " " plain(net)
      kind = ""
    }
    END {
      if (split(nets["core"], core, " ") != 1 || split(nets["ring"], ring, " ") != 1 \
          || split(nets["copy"], copy, " ") > 1 || nets["core copy"] != "") {
        print "FAIL mux outputs of the top: core " nets["core"] " " nets["core copy"] ", ring " nets["ring"] \
              ", copies " nets["copy"] > "/dev/stderr"
        exit 1
      }
      print "// cdp_probes_routed.svh : mux probes of the routed hierarchy, written by run_switch_top.sh"
      print "`define TOP_CORE_CLK dut." core[1]
      print "`define TOP_RING_CLK dut." ring[1]
      if (nets["copy"] != "")
        print "`define TOP_RING_COPY_CLK dut." copy[1]
      print "`define TOP_SELECT dut.mode_std"
      for (p = 0; p < 4; p++) {
        print "`define P" p "_CORE_CLK dut.u_channel" p ".core_clk"
        print "`define P" p "_RING_CLK dut.u_channel" p ".ring_core_clk"
        print "`define P" p "_SELECT dut.u_channel" p ".mode_std"
      }
      print "`define CORRECTION_MEM(p, b) dut.u_channel``p``.u_correct_u_bank``b``_u_macro.mem"
      print "`define HISTOGRAM_MEM(b) dut.u_cal_histogram_u_bank``b``_u_macro.mem"
    }
  ' "$out/greiz_cdp.v" > "$probes" || { echo "FAIL mux probes of $out/greiz_cdp.v"; exit 1; }

  # The MODE bits and the partitions' mux outputs are kept by name, and the
  # bench watches one output of each partition mux.
  grep -q "wire mode_std;" "$out/greiz_cdp.v" || { echo "FAIL no net mode_std in the top netlist"; exit 1; }
  for net in core_clk ring_core_clk mode_std; do
    grep -q "wire $net;" "$out/cdp_channel.v" || { echo "FAIL no net $net in the partition netlist"; exit 1; }
  done
  if grep -q -E "clone_[0-9]+_u_clock_mux/u_(ring_mux|combine) " "$out/cdp_channel.v"; then
    echo "FAIL the partition netlist has a copy of a mux output cell, which the bench does not watch"
    exit 1
  fi

  # ----------------------------------------------------------------------------
  # Simulations
  # ----------------------------------------------------------------------------

  # One run per corner, both at once. Each takes its own folder under $out.
  sim_jobs=()
  for corner in $corners; do
    sdf_corner=$([ "$corner" = ss ] && echo slow || echo fast)
    /usr/bin/time -f "%e" -o "$out/logs/switch_$corner.seconds" \
      "$root/scripts/run_switch_sim.sh" --bench cdp \
        --netlist "$out/greiz_cdp.v" --netlist "$out/cdp_channel.v" \
        --sdf "$out/greiz_cdp_$sdf_corner.sdf" --channel-sdf "$out/cdp_channel_$sdf_corner.sdf" \
        --probes "$probes" --window 400 --tolerance 5 --corner "$corner" --build "$out" \
        --time-limit $time_limit > "$out/logs/switch_$corner.log" 2>&1 &
    sim_jobs+=($!)
  done
  for job in "${sim_jobs[@]}"; do
    wait "$job" || true
  done
fi

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

# Scenarios outside the specification's conditions, or with a known miss,
# and the key of the pending list that covers each
keys=$root/tests/switch/pending_keys.txt
[ -f "$keys" ] || { echo "FAIL scenario keys $keys not found"; exit 1; }
listed_scenarios=$(awk '!/^#/ && NF == 2 { print $1 ":" $2 }' "$keys")
[ -n "$listed_scenarios" ] || { echo "FAIL no scenario keys in $keys"; exit 1; }

expected_scenarios="traffic_switch pll_switch_offset_0 pll_switch_offset_83 pll_switch_offset_191
std_stop_start reset_std_stopped_low scan_enable_leads scan_enable_lags scan_standard_enable_leads
scan_exit_ring_high reset_std_stopped_high scan_from_standard scan_exit_after_edge"

status=0
table=$out/switch_top_table.txt
: > "$table"
for corner in $corners; do
  log=$out/cdp-$corner/sim.log
  if [ ! -f "$log" ]; then
    echo "FAIL $corner: no simulation log $log"
    status=1
    continue
  fi
  if ! tail -n 5 "$log" | grep -q -E "^SWITCH (PASS|FAIL) cdp"; then
    echo "FAIL $corner: the simulation did not finish, see $log"
    status=1
    continue
  fi
  if grep -q -E "SDF (ERROR|WARNING)|Could not find|NULL handle|Unable to open SDF" "$log"; then
    echo "FAIL $corner: the SDF did not annotate cleanly, see $log"
    status=1
  fi

  awk -v corner="$corner" -v phase_limit="$phase_limit_ps" -v cycle_limit="$switch_limit_cycles" \
      -v listed="$listed_scenarios" -v expected="$expected_scenarios" -v table="$table" \
      -v pending="$pending" '
    BEGIN {
      while ((getline line < pending) > 0) {
        split(line, word, /[ \t]+/)
        if (word[1] != "" && word[1] !~ /:/)
          in_pending[word[1]] = 1
      }
      n = split(listed, pairs, "\n")
      for (i = 1; i <= n; i++) {
        split(pairs[i], pair, ":")
        key_of[pair[1]] = pair[2]
      }
      failed = 0
    }

    function miss(name, text,    key) {
      key = key_of[name]
      if (key != "" && (key in in_pending)) {
        printf "LISTED %s %s: %s (pending %s)\n", corner, name, text, key
      } else {
        printf "MISS %s %s: %s%s\n", corner, name, text, key == "" ? "" : " (no pending row " key ")"
        failed = 1
      }
    }

    /^scenario [^ ]+ at / { name = $2; seen[name] = 1; next }

    # The bench limits are 12 cycles of the slower clock of each switch.
    /^switch / {
      text = $0
      sub(/^switch /, "", text)
      output = text
      sub(/ to .*/, "", output)
      split(substr(text, length(output) + 5), part, " ")
      cycle_ps = part[5] / 12
      if (part[2] < 0) {
        figure = "none"
        miss(name, output " no settled edge of " part[1])
      } else {
        figure = sprintf("%.1f", part[2] / cycle_ps)
        if (part[2] > cycle_limit * cycle_ps)
          miss(name, sprintf("%s switch to %s %d ps, %s cycles against %d", output, part[1], part[2], figure, cycle_limit))
      }
      switches[name, output] = switches[name, output] == "" ? figure : switches[name, output] " " figure
      next
    }

    # Phase and switch failures of the monitors are judged again from the
    # figures below. Every other failure is a miss as it stands.
    /^FAIL / {
      if ($0 ~ /(low|high) phase of|switch to .* took/)
        next
      if ($0 ~ /no settled edge/)
        next
      text = $0
      sub(/^FAIL /, "", text)
      miss(name, text)
      next
    }

    /^scenario +output +min_high_ps/ { in_table = 1; next }

    in_table && NF >= 6 && $1 in seen {
      output = $2
      for (i = 3; i <= NF - 4; i++)
        output = output " " $i
      high = $(NF - 3)
      low = $(NF - 2)
      rows++
      if (high != "-" && high + 0 < phase_limit)
        miss($1, sprintf("%s high phase %d ps against %d", output, high, phase_limit))
      if (low != "-" && low + 0 < phase_limit)
        miss($1, sprintf("%s low phase %d ps against %d", output, low, phase_limit))
      printf "%s\t%s\t%s\t%s\t%s\t%s\n", corner, $1, output, high, low, switches[$1, output] >> table
    }

    END {
      n = split(expected, names, /[ \n]+/)
      for (i = 1; i <= n; i++)
        if (names[i] != "" && !(names[i] in seen)) {
          printf "MISS %s %s: scenario not run\n", corner, names[i]
          failed = 1
        }
      if (rows == 0) {
        printf "MISS %s: no result table\n", corner
        failed = 1
      }
      exit failed
    }
  ' "$log" || status=1
done

# ----------------------------------------------------------------------------
# Result table
# ----------------------------------------------------------------------------

# The table of the clocking document, from both corners: shortest high and
# low phase, and every switch time in cycles of the slower clock of the
# switch, in the order of the run.
if [ -s "$table" ]; then
  awk -F '\t' '
    { key = $2 "\t" $3
      if (!(key in order)) { order[key] = ++count; keys[count] = key }
      phase[key, $1] = $4 " / " $5
      cycles[key, $1] = $6 == "" ? "-" : $6 }
    function rule() {
      printf "%s  %s  %s  %s  %s  %s\n", bar(26), bar(22), bar(13), bar(13), bar(32), bar(32)
    }
    function bar(width,    text) {
      text = ""
      while (length(text) < width) text = text "="
      return text
    }
    END {
      rule()
      printf "%-26s  %-22s  %-13s  %-13s  %-32s  %s\n", "Scenario", "Output", "SS high / low", "FF high / low", "SS switches", "FF switches"
      rule()
      for (i = 1; i <= count; i++) {
        split(keys[i], part, "\t")
        printf "%-26s  %-22s  %-13s  %-13s  %-32s  %s\n", part[1], part[2], phase[keys[i], "ss"], \
               phase[keys[i], "ff"], cycles[keys[i], "ss"], cycles[keys[i], "ff"]
      }
      rule()
    }
  ' "$table" > "$out/switch_top_table.rst"
  echo "table $out/switch_top_table.rst"
fi
for corner in $corners; do
  [ -f "$out/logs/switch_$corner.seconds" ] && echo "run time $corner $(tail -n 1 "$out/logs/switch_$corner.seconds") s"
done

if [ $status -ne 0 ]; then
  echo "SWITCH TOP FAIL"
  exit 1
fi
echo "SWITCH TOP PASS"
