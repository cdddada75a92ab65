#!/usr/bin/env bash
# ============================================================================
# run_xcheck.sh : builds and runs the four-state control output check
# ============================================================================

set -euo pipefail

usage() {
  echo "usage: $0 [--replace FILE]... [--netlist FILE]... [--plusarg ARG]... [--name NAME]"
  echo "A netlist stands in for every RTL file that defines one of its modules."
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
rams=$FLOW_HOME/platforms/asap7/verilog

declare -A replaced=()
netlists=()
plusargs=()
name=rtl

while [ $# -gt 0 ]; do
  case $1 in
    --replace) replaced[$(basename "$2")]=$(realpath "$2"); shift 2 ;;
    --netlist) [ -f "$2" ] || { echo "FAIL netlist $2 not found"; exit 1; }
               netlists+=("$(realpath "$2")"); shift 2 ;;
    --plusarg) plusargs+=("$2"); shift 2 ;;
    --name)    name=$2; shift 2 ;;
    *)         usage ;;
  esac
done

build=$root/build/xcheck/$name
mkdir -p "$build/models"

for tool in iverilog vvp; do
  command -v $tool >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done

# ----------------------------------------------------------------------------
# Cell and SRAM models
# ----------------------------------------------------------------------------

# The platform has RVT cell models only, so the SLVT and LVT names are made
# by renaming their modules in the build folder. Icarus takes no edge on a
# full-connection path, so the SRAM models lose that edge and nothing else.
models=()
for file in "$cells"/asap7sc7p5t_*.v; do
  [ -f "$file" ] || { echo "FAIL no cell models in $cells"; exit 1; }
  models+=("$file")
  for vt in SL L; do
    target=$build/models/$(basename "$file" .v)_$vt.v
    sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$vt/" "$file" > "$target"
    models+=("$target")
  done
done
for ram in fakeram7_256x32 fakeram_256x128; do
  [ -f "$rams/$ram.v" ] || { echo "FAIL no model $rams/$ram.v"; exit 1; }
  sed 's/(posedge clk \*> rd_out)/(clk *> rd_out)/' "$rams/$ram.v" > "$build/models/$ram.v"
  models+=("$build/models/$ram.v")
done

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

rtl_file() {
  echo "${replaced[$1]:-$root/rtl/$1}"
}

module_names() {
  sed -nE 's/^ *module +([A-Za-z0-9_]+).*/\1/p' "$1"
}

declare -A rtl_modules=()
for file in "$root"/rtl/*.sv; do
  for module in $(module_names "$(rtl_file "$(basename "$file")")"); do
    rtl_modules[$module]=$(basename "$file")
  done
done

# Netlists in place of RTL
# A netlist that replaces no RTL module would leave the RTL checked under
# its name, so it is refused.
declare -A dropped=()
for netlist in "${netlists[@]}"; do
  count=0
  for module in $(module_names "$netlist"); do
    [ -n "${rtl_modules[$module]:-}" ] || continue
    dropped[${rtl_modules[$module]}]=1
    count=$((count + 1))
  done
  [ $count -gt 0 ] || { echo "FAIL netlist $netlist defines no RTL module"; exit 1; }
  echo "netlist $netlist"
done
[ ${#dropped[@]} -eq 0 ] || echo "RTL left out: ${!dropped[*]}"

files=("$(rtl_file cdp_pkg.sv)")
for file in "$root"/rtl/*.sv; do
  case $(basename "$file") in
    cdp_pkg.sv) ;;
    *) [ -n "${dropped[$(basename "$file")]:-}" ] || files+=("$(rtl_file "$(basename "$file")")") ;;
  esac
done
files+=("${netlists[@]}")

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

if ! iverilog -g2012 -s xcheck_tb -o "$build/sim.vvp" "${files[@]}" "$root/tests/xcheck/xcheck_tb.sv" \
     "${models[@]}" > "$build/compile.log" 2>&1; then
  grep -i "error" "$build/compile.log" | head -40
  echo "FAIL four-state bench did not compile, see $build/compile.log"
  echo "XCHECK FAIL"
  exit 1
fi

status=0
(cd "$build" && timeout 600 vvp -n sim.vvp "${plusargs[@]}") > "$build/sim.log" 2>&1 || status=$?
grep -E "^(FAIL|XCHECK|samples|FATAL)" "$build/sim.log" || true
if [ $status -ne 0 ] || [ "$(tail -n 3 "$build/sim.log" | grep -c "^XCHECK PASS")" -ne 1 ]; then
  echo "FAIL four-state check (exit $status), see $build/sim.log"
  echo "XCHECK FAIL"
  exit 1
fi
