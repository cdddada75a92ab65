#!/usr/bin/env bash
# ============================================================================
# run_scan_shift.sh : scan shift simulation of both levels' netlists
# ============================================================================

set -euo pipefail

usage() {
  echo "usage: $0 [--level cdp_channel|greiz_cdp|all] [--db FILE]... [--netlist FILE]..."
  echo "       [--pll running|stopped]"
  echo "--db takes a later database of either level. --netlist takes a netlist"
  echo "that replaces the shift cone written from the database of its level."
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/scan
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
rams=$FLOW_HOME/platforms/asap7/verilog

level=all
databases=()
netlists=()
pll=running

while [ $# -gt 0 ]; do
  case $1 in
    --level)   level=$2; shift 2 ;;
    --db)      databases+=("$(realpath -m "$2")"); shift 2 ;;
    --netlist) netlists+=("$(realpath -m "$2")"); shift 2 ;;
    --pll)     pll=$2; shift 2 ;;
    *)         usage ;;
  esac
done
case $level in
  cdp_channel|greiz_cdp|all) ;;
  *) usage ;;
esac
case $pll in
  running|stopped) ;;
  *) usage ;;
esac

fail() {
  echo "FAIL $1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

for tool in openroad tclsh iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

rm -rf "$build/netlists"
mkdir -p "$build/models" "$build/netlists"

# ----------------------------------------------------------------------------
# Cell and SRAM models
# ----------------------------------------------------------------------------

# The platform has RVT models only. The SLVT and LVT names are made from them
# in the build folder by renaming the modules. Flops and latches get 50 ps
# from clock to output, because without delays a register behind a deeper
# clock path would take its neighbour's new bit and a chain would lose it.
# The timing sections go, since no delays are simulated and their condition
# gates made up most of the events. Their timing checks drove the delayed
# copies of the inputs, which are replaced by the inputs themselves.
models=()
for file in "$cells"/asap7sc7p5t_*.v; do
  [ -f "$file" ] || fail "no cell models in $cells"
  for vt in R SL L; do
    target=$build/models/$(basename "$file" .v)_$vt.v
    sed -E -e "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$vt/" \
           -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' \
           -e '/^\s*\/\/ Timing$/,/^\s*endspecify$/d' \
           -e '/^\s*wire delayed_[A-Za-z]+(, delayed_[A-Za-z]+)*;$/d' \
           -e 's/\bdelayed_//g' "$file" > "$target"
    models+=("$target")
  done
done

# The kit has no model of the tap cell.
printf 'module TAPCELL_ASAP7_75t_%s ();\nendmodule\n' R L SL > "$build/models/tapcell.v"
models+=("$build/models/tapcell.v")

# Icarus takes no edge on a full-connection path, so the SRAM models lose
# that edge and nothing else.
for ram in fakeram7_256x32 fakeram_256x128; do
  [ -f "$rams/$ram.v" ] || fail "no model $rams/$ram.v"
  sed 's/(posedge clk \*> rd_out)/(clk *> rd_out)/' "$rams/$ram.v" > "$build/models/$ram.v"
  models+=("$build/models/$ram.v")
done

# ----------------------------------------------------------------------------
# Netlists and chain orders
# ----------------------------------------------------------------------------

# The chain order is written when the chains are stitched and holds for every
# later database of the level.
export SCAN_ORDER_CDP_CHANNEL=$root/build/cdp_channel/scan_chains.txt
export SCAN_ORDER_GREIZ_CDP=$root/build/greiz_cdp/scan_chains.txt
export SCAN_FOLDER=$build/netlists

write_netlist() {
  local database=$1
  local log=$build/netlists/$(basename "$(dirname "$database")")_$(basename "$database" .odb).log
  [ -f "$database" ] || fail "database $database not found"
  if ! SCAN_DB=$database timeout 120 openroad -no_init -no_splash -exit \
       "$root/tests/scan/scan_netlist.tcl" > "$log" 2>&1; then
    grep -E "ERROR|Error|error" "$log" | head -5
    fail "netlist of $database not written, see $log"
  fi
  grep "^scan netlist" "$log"
}

# A level without a --db is read from its placed database.
for database in "${databases[@]}"; do
  write_netlist "$database"
done
for name in cdp_channel greiz_cdp; do
  if [ ! -f "$build/netlists/$name.chains" ]; then
    write_netlist "$root/build/$name/9_place.odb"
  fi
done

for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "netlist $netlist not found"
  module=$(sed -n -E 's/^module ([A-Za-z0-9_]+) .*/\1/p' "$netlist" | head -n 1)
  [ -f "$build/netlists/$module.chains" ] || fail "$netlist: module '$module' is not a level"
  cp "$netlist" "$build/netlists/${module}_shift.v"
  echo "scan netlist: $module replaced by $netlist"
done

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

simulate() {
  local name=$1
  shift
  local folder=$build/$name
  mkdir -p "$folder"

  if ! tclsh "$root/tests/scan/scan_expect.tcl" "$folder/scan_expect.svh" "$@" > "$folder/expect.log" 2>&1; then
    cat "$folder/expect.log"
    fail "$name: expected chains not written"
  fi

  local sources=("$build/netlists/cdp_channel_shift.v")
  [ "$name" = greiz_cdp ] && sources+=("$build/netlists/greiz_cdp_shift.v")
  if ! timeout 300 iverilog -g2012 -s scan_shift_tb -I "$folder" -o "$folder/sim.vvp" \
       "$root/tests/scan/scan_shift_tb.sv" "${sources[@]}" "${models[@]}" > "$folder/compile.log" 2>&1; then
    grep -i "error" "$folder/compile.log" | head -20
    fail "$name: bench did not compile, see $folder/compile.log"
  fi

  local plusargs=()
  [ "$pll" = stopped ] && plusargs+=(+pll_stopped)
  local status=0
  (cd "$folder" && timeout 300 vvp -n sim.vvp "${plusargs[@]}") > "$folder/sim.log" 2>&1 || status=$?
  sed -n '/^scan shift of/,/^SCAN SHIFT/p' "$folder/sim.log"
  grep -E "^FAIL (chain .* position|simulation)" "$folder/sim.log" | head -10 || true
  if [ $status -ne 0 ] || [ "$(grep -c "^SCAN SHIFT PASS$" "$folder/sim.log")" -ne 1 ]; then
    echo "FAIL $name scan shift (exit $status), see $folder/sim.log"
    return 1
  fi
}

result=0
if [ "$level" != greiz_cdp ]; then
  simulate cdp_channel "$build/netlists/cdp_channel_shift.v" "$build/netlists/cdp_channel.chains" || result=1
fi
if [ "$level" != cdp_channel ]; then
  simulate greiz_cdp "$build/netlists/greiz_cdp_shift.v" "$build/netlists/greiz_cdp.chains" \
    "$build/netlists/cdp_channel.chains" u_channel0 u_channel1 u_channel2 u_channel3 || result=1
fi

echo ""
if [ $result -ne 0 ]; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
echo "SCAN SHIFT PASS"
