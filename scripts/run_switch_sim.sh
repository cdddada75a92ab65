#!/usr/bin/env bash
# ============================================================================
# run_switch_sim.sh : builds and runs the clock switch simulation
# ============================================================================

set -euo pipefail

usage() {
  echo "usage: $0 [--bench mux|cdp|channel|all] [--replace FILE]... [--netlist FILE]..."
  echo "       [--channel-netlist FILE] [--sdf FILE] [--channel-sdf FILE] [--probes FILE]"
  echo "       [--window PS] [--tolerance PS] [--corner NAME] [--build DIR] [--time-limit S]"
  echo "A netlist run with SDF also gives --probes for the netlist's names, and"
  echo "--window and --tolerance wide enough for the insertion delay and its spread."
  echo "--channel-netlist keeps the top's RTL and takes cdp_channel from the netlist."
  echo "The channel bench switches one partition through its own ring node."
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
    *)             usage ;;
  esac
done

for tool in iverilog vvp; do
  command -v $tool >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done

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
  if [ -n "$sdf" ]; then
    python3 "$root/tests/switch/sdf_for_icarus.py" "$sdf" "$dir/top.sdf" || return 1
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
  grep -E "^(FAIL|SWITCH|scenario|pll_|reset_|std_|scan_|FATAL|SDF)" "$dir/sim.log" || true
  if grep -q -E "SDF (ERROR|WARNING)|Could not find|NULL handle|Unable to open SDF" "$dir/sim.log"; then
    echo "FAIL $name bench: the SDF did not annotate cleanly"
    return 1
  fi
  if [ $status -ne 0 ] || [ "$(tail -n 3 "$dir/sim.log" | grep -c "^SWITCH PASS")" -ne 1 ]; then
    echo "FAIL $name bench at $corner (exit $status), see $dir/sim.log"
    return 1
  fi
  return 0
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
