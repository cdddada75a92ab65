#!/usr/bin/env bash
# ============================================================================
# run_switch_sim.sh : builds and runs the clock switch simulation
# ============================================================================

set -euo pipefail

usage() {
  echo "usage: $0 [--bench mux|cdp|channel|all] [--replace FILE]... [--netlist FILE]..."
  echo "       [--channel-netlist FILE] [--sdf FILE] [--channel-sdf FILE] [--probes FILE]"
  echo "       [--window PS] [--tolerance PS] [--corner NAME] [--build DIR] [--time-limit S]"
  echo "       [--pending FILE]"
  echo "A netlist run with SDF also gives --probes for the netlist's names, and"
  echo "--window and --tolerance wide enough for the insertion delay and its spread."
  echo "--channel-netlist keeps the top's RTL and takes cdp_channel from the netlist."
  echo "The whole routed hierarchy is --netlist TOP --netlist PARTITION with --sdf and --channel-sdf."
  echo "The channel bench switches one partition through its own ring node."
  echo "A failing scenario passes only if its key in tests/switch/pending_keys.txt"
  echo "stands in the pending list, signoff/pending by default."
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/switch
time_limit=600
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
rams=$FLOW_HOME/platforms/asap7/verilog

bench=all
declare -A replaced=()
netlists=()
channel_netlist=""
sdf=""
channel_sdf=""
probes=$root/tests/switch/cdp_probes_rtl.svh
window=0
tolerance=2
corner=rtl
pending=$root/signoff/pending

while [ $# -gt 0 ]; do
  case $1 in
    --bench)       bench=$2; shift 2 ;;
    --replace)     replaced[$(basename "$2")]=$(realpath "$2"); shift 2 ;;
    --netlist)     netlists+=("$(realpath "$2")"); shift 2 ;;
    --channel-netlist) channel_netlist=$(realpath "$2"); shift 2 ;;
    --sdf)         sdf=$(realpath "$2"); shift 2 ;;
    --channel-sdf) channel_sdf=$(realpath "$2"); shift 2 ;;
    --probes)      probes=$(realpath "$2"); shift 2 ;;
    --window)      window=$2; shift 2 ;;
    --tolerance)   tolerance=$2; shift 2 ;;
    --corner)      corner=$2; shift 2 ;;
    --build)       build=$(realpath -m "$2"); shift 2 ;;
    --time-limit)  time_limit=$2; shift 2 ;;
    --pending)     pending=$(realpath -m "$2"); shift 2 ;;
    *)             usage ;;
  esac
done

for tool in iverilog vvp; do
  command -v $tool >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done
keys=$root/tests/switch/pending_keys.txt
[ -f "$pending" ] || { echo "FAIL pending list $pending not found"; exit 1; }
[ -f "$keys" ] || { echo "FAIL scenario keys $keys not found"; exit 1; }

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The platform ships models of the RVT cells only. The SLVT and LVT names are
# made from them in the build folder by renaming the modules, so the kit's
# specify blocks still take SDF delays. All three get 1 ps precision, since
# the kit's 10 ps would round annotated delays. Every file is written aside
# and moved into place, so runs of two corners can share the build folder.
mkdir -p "$build/models"
models=()
for file in "$cells"/asap7sc7p5t_*.v; do
  [ -f "$file" ] || { echo "FAIL no cell models in $cells"; exit 1; }
  for vt in R SL L; do
    target=$build/models/$(basename "$file" .v)_$vt.v
    sed -E -e "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$vt/" \
           -e 's#^`timescale 1ns/10ps#`timescale 1ns/1ps#' "$file" > "$target.$$"
    mv "$target.$$" "$target"
    models+=("$target")
  done
done

# Icarus takes no edge on a full-connection path, so the SRAM models lose the
# edge of their clock-to-output path and nothing else.
rams_models=()
for name in fakeram7_256x32 fakeram_256x128; do
  [ -f "$rams/$name.v" ] || { echo "FAIL no model $rams/$name.v"; exit 1; }
  sed 's/(posedge clk \*> rd_out)/(clk *> rd_out)/' "$rams/$name.v" > "$build/models/$name.v.$$"
  mv "$build/models/$name.v.$$" "$build/models/$name.v"
  rams_models+=("$build/models/$name.v")
done

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# With SDF, every netlist is read with its escaped names made plain, as the
# SDF is, so that Icarus finds the flattened instances.
plain_netlist() {
  local target=$build/netlists/$(basename "$1")
  mkdir -p "$build/netlists"
  python3 "$root/tests/switch/sdf_for_icarus.py" --netlist "$1" "$target.$$" >&2 || return 1
  mv "$target.$$" "$target"
  echo "$target"
}

if [ -n "$sdf" ] || [ -n "$channel_sdf" ]; then
  for i in "${!netlists[@]}"; do
    netlists[$i]=$(plain_netlist "${netlists[$i]}") || { echo "FAIL netlist ${netlists[$i]}"; exit 1; }
  done
  if [ -n "$channel_netlist" ]; then
    channel_netlist=$(plain_netlist "$channel_netlist") || { echo "FAIL netlist $channel_netlist"; exit 1; }
  fi
fi

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

# A file given with --replace stands in for the RTL file of the same name.
rtl_file() {
  echo "${replaced[$1]:-$root/rtl/$1}"
}

design_files() {
  if [ ${#netlists[@]} -gt 0 ]; then
    printf '%s\n' "${netlists[@]}"
    return
  fi
  case $1 in
    mux)
      for name in cdp_icg.sv cdp_sync.sv cdp_sync_clear.sv cdp_clock_mux.sv; do
        rtl_file $name
      done
      ;;
    cdp|channel)
      rtl_file cdp_pkg.sv
      for file in "$root"/rtl/*.sv; do
        case $(basename "$file") in
          cdp_pkg.sv) ;;
          cdp_channel.sv|chan_*.sv) [ -n "$channel_netlist" ] || rtl_file "$(basename "$file")" ;;
          *) rtl_file "$(basename "$file")" ;;
        esac
      done
      [ -z "$channel_netlist" ] || echo "$channel_netlist"
      ;;
  esac
}

# ----------------------------------------------------------------------------
# Build and run one bench
# ----------------------------------------------------------------------------

run_bench() {
  local name=$1 top=$2
  local dir=$build/$name-$corner
  local flags=(-g2012 -s "$top" -I "$root/tests/switch" -o "$dir/sim.vvp")
  local plusargs=(+source_window_ps=$window +tolerance_ps=$tolerance)
  mkdir -p "$dir"

  if [ -n "$sdf" ] || [ -n "$channel_sdf" ]; then
    flags+=(-gspecify -ginterconnect -DSDF)
  fi
  # With both SDF files the partitions are annotated from their own, so the
  # top's view of them is left out. The top's wires from its input ports are
  # kept, since its scan_mode net is long and unbuffered.
  local top_options=()
  if [ -n "$sdf" ] && [ -n "$channel_sdf" ]; then
    top_options=(--skip-cell cdp_channel --input-wires)
  fi
  if [ -n "$sdf" ]; then
    python3 "$root/tests/switch/sdf_for_icarus.py" "${top_options[@]}" "$sdf" "$dir/top.sdf" || return 1
    plusargs+=(+sdf=$dir/top.sdf)
  fi
  if [ -n "$channel_sdf" ]; then
    python3 "$root/tests/switch/sdf_for_icarus.py" "$channel_sdf" "$dir/channel.sdf" || return 1
    plusargs+=(+channel_sdf=$dir/channel.sdf)
  fi

  mapfile -t files < <(design_files "$name")
  local bench_files=("$root/tests/switch/clock_source.sv" "$root/tests/switch/clock_monitor.sv")
  case $name in
    mux)
      bench_files+=("$root/tests/switch/mux_switch_tb.sv")
      ;;
    cdp)
      files+=("${rams_models[@]}")
      bench_files+=("$probes" "$root/tests/switch/cdp_switch_tb.sv")
      ;;
    channel)
      files+=("${rams_models[@]}")
      bench_files+=("$root/tests/switch/channel_switch_tb.sv")
      ;;
  esac

  if ! iverilog "${flags[@]}" "${bench_files[@]}" "${files[@]}" "${models[@]}" \
       > "$dir/compile.log" 2>&1; then
    grep -i "error" "$dir/compile.log" | head -40
    echo "FAIL $name bench did not compile, see $dir/compile.log"
    return 1
  fi

  local status=0
  (cd "$dir" && timeout "$time_limit" vvp -n sim.vvp "${plusargs[@]}") > "$dir/sim.log" 2>&1 || status=$?
  if grep -q -E "SDF (ERROR|WARNING)|Could not find|NULL handle|Unable to open SDF" "$dir/sim.log"; then
    echo "FAIL $name bench: the SDF did not annotate cleanly, see $dir/sim.log"
    return 1
  fi
  judge_log "$name" "$dir/sim.log" $status
}

# ----------------------------------------------------------------------------
# Judgement of one log
# ----------------------------------------------------------------------------

# Every FAIL line counts against the scenario printed last. A scenario with
# failures passes only if its key stands in the pending list, and every line
# of the log must be one the benches or models are known to print.
judge_log() {
  awk -v bench="$1" -v corner="$corner" -v status="$3" -v file="$2" \
      -v pending="$pending" -v keys="$keys" '
    BEGIN {
      while ((getline line < pending) > 0) {
        split(line, word, /[ \t]+/)
        if (word[1] != "" && word[1] !~ /:/)
          in_pending[word[1]] = 1
      }
      while ((getline line < keys) > 0)
        if (line !~ /^#/ && split(line, word, /[ \t]+/) == 2)
          key_of[word[1]] = word[2]
      scenario = "(before the first scenario)"
    }

    /^scenario [A-Za-z0-9_]+ at [0-9]+ ps$/ { scenario = $2; seen[scenario] = 1; scenarios++; next }
    /^switch [a-z0-9_ ]+ to [a-z_]+ -?[0-9]+ ps limit [0-9]+ ps$/ { next }
    /^traffic (fast|standard) mode:( [0-9]+)+ pixels$/ { next }
    /^memories: [0-9]+ coefficient words and [0-9]+ histogram words unchanged$/ { next }

    function fail(text) {
      if (!(scenario in failures))
        order[++failing] = scenario
      failures[scenario]++
      if (!(scenario in first))
        first[scenario] = text
    }

    /^FAIL / { fail(substr($0, 6)); next }

    /^scenario +output +min_high_ps +min_low_ps +worst_switch_ps +switches$/ { in_table = 1; next }
    in_table && NF >= 6 && ($1 in seen) { rows++; next }
    /^$/ { next }
    /^SWITCH PASS [a-z]+$/ { verdict = "PASS"; next }
    /^SWITCH FAIL [a-z]+: [0-9]+ failures$/ { verdict = "FAIL"; next }
    /^FATAL: .*: switch simulation failed$/ { fatal = 1; next }
    fatal && /^ +Time: [0-9]+ +Scope: / { next }

    # An SRAM model that sees an unknown address or write enable clears its
    # whole array and warns. In the scan scenarios the macro pins follow the
    # scan flops, whose contents are not kept, so the warning is only counted
    # there. Anywhere else it fails its scenario.
    /^warning: ce_in=1, we_in is [01xXzZ], addr_in = [0-9a-fA-FxXzZ]+ in fakeram[0-9a-z_]+$/ {
      if (scenario ~ /^scan_/)
        ram_warnings++
      else
        fail("SRAM model " $0)
      next
    }

    {
      unparsed++
      if (unparsed <= 5)
        printf "UNPARSED %s %s: %s\n", bench, corner, $0
    }

    END {
      broken = 0
      if (status == 124) {
        printf "FAIL %s %s: time-out, see %s\n", bench, corner, file
        broken = 1
      } else if (verdict == "") {
        printf "FAIL %s %s: the simulation did not finish (exit %d), see %s\n", bench, corner, status, file
        broken = 1
      } else if ((verdict == "PASS") != (status == 0) || (verdict == "FAIL") != fatal) {
        printf "FAIL %s %s: verdict %s with exit %d, see %s\n", bench, corner, verdict, status, file
        broken = 1
      } else if ((verdict == "PASS") != (failing == 0)) {
        printf "FAIL %s %s: verdict %s with %d failing scenarios, see %s\n", bench, corner, verdict, failing, file
        broken = 1
      }
      if (scenarios == 0 || rows == 0) {
        printf "FAIL %s %s: no scenarios or no result table, see %s\n", bench, corner, file
        broken = 1
      }
      if (unparsed > 0) {
        printf "FAIL %s %s: %d unparsed lines, see %s\n", bench, corner, unparsed, file
        broken = 1
      }

      missed = 0
      listed = 0
      for (i = 1; i <= failing; i++) {
        name = order[i]
        key = key_of[name]
        text = sprintf("%d failure%s, first %s", failures[name], failures[name] == 1 ? "" : "s", first[name])
        if (key != "" && (key in in_pending)) {
          printf "LISTED %s %s %s: %s (pending %s)\n", bench, corner, name, text, key
          listed++
        } else {
          printf "MISS %s %s %s: %s%s\n", bench, corner, name, text, key == "" ? "" : " (no pending row " key ")"
          missed++
        }
      }
      if (ram_warnings > 0)
        printf "NOTE %s %s: %d SRAM model warnings of an unknown address or write enable in scan scenarios\n", bench, corner, ram_warnings

      result = broken || missed ? "FAIL" : "PASS"
      printf "%s %s %s: %d scenarios, %d missed, %d listed\n", result, bench, corner, scenarios, missed, listed
      exit result == "FAIL"
    }
  ' "$2"
}

if { [ ${#netlists[@]} -gt 0 ] || [ -n "$channel_netlist" ]; } && [ "$bench" = all ]; then
  echo "FAIL a netlist run names its bench with --bench"
  exit 2
fi
if [ -n "$channel_netlist" ] && [ "$bench" != cdp ] && [ "$bench" != channel ]; then
  echo "FAIL --channel-netlist needs the cdp or the channel bench"
  exit 2
fi

failed=0
case $bench in
  mux) run_bench mux mux_switch_tb || failed=1 ;;
  cdp) run_bench cdp cdp_switch_tb || failed=1 ;;
  channel) run_bench channel channel_switch_tb || failed=1 ;;
  all)
    run_bench mux mux_switch_tb || failed=1
    run_bench cdp cdp_switch_tb || failed=1
    run_bench channel channel_switch_tb || failed=1
    ;;
  *) echo "FAIL unknown bench $bench"; exit 2 ;;
esac

if [ $failed -ne 0 ]; then
  echo "SWITCH SIMULATION FAIL"
  exit 1
fi
echo "SWITCH SIMULATION PASS"
