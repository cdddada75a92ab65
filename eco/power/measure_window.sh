#!/usr/bin/env bash
# ============================================================================
# measure_window.sh : the workload's frame window and each SRAM's accesses
# ============================================================================

# usage: measure_window.sh SOURCE OUT
# SOURCE is a project copy (rtl, tb, tests); OUT gets the build, the run's
# log and window.txt. The RTL runs in Verilator with the platform's SRAM
# models, the cell models of probe_cells.sv and the probe of
# access_probe.sv bound into the bench.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
source=$(cd "${1:?usage: $0 SOURCE OUT}" && pwd)
out=${2:?usage: $0 SOURCE OUT}
mkdir -p "$out"
out=$(cd "$out" && pwd)
rams=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog

files=("$source/rtl/cdp_pkg.sv")
for file in "$source"/rtl/*.sv; do
  [ "$(basename "$file")" = cdp_pkg.sv ] || files+=("$file")
done
for ram in fakeram7_256x32 fakeram_256x128; do
  [ -f "$rams/$ram.v" ] || { echo "FAIL no model $rams/$ram.v"; exit 1; }
  files+=("$rams/$ram.v")
done

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
    --top-module greiz_cdp_tb --Mdir "$out/obj" -o bench -I"$source/rtl" -I"$source/tb" \
    "${files[@]}" "$here/probe_cells.sv" "$source/tb/greiz_cdp_tb.sv" "$here/access_probe.sv" \
    > "$out/compile.log" 2>&1; then
  tail -30 "$out/compile.log"
  echo "FAIL the bench did not compile, see $out/compile.log"
  exit 1
fi

# The bench must pass, so that the window is the workload's own
(cd "$source" && timeout 3600 "$out/obj/bench" +verilator+seed+1 +test=workload +cases=tests/cases) > "$out/run.log" 2>&1 || {
  tail -20 "$out/run.log"; echo "FAIL the workload run failed, see $out/run.log"; exit 1; }
grep -q "^BENCH PASS" "$out/run.log" || { grep -v "^PROBE" "$out/run.log" | tail -20; echo "FAIL the workload bench did not pass, see $out/run.log"; exit 1; }
python3 "$here/measure_window.py" "$out/run.log" | tee "$out/window.txt"
