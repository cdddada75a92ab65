#!/usr/bin/env bash
# ============================================================================
# run_bench_lanes.sh : runs the top bench at another LANES value
# ============================================================================

set -euo pipefail

lanes=${1:?usage: $0 LANES}
root=$(cd "$(dirname "$0")/.." && pwd)
copy=$root/build/bench_lanes$lanes
rm -rf "$copy"
mkdir -p "$copy"

# ----------------------------------------------------------------------------
# Project copy at the requested LANES
# ----------------------------------------------------------------------------

# LANES is set once in the package, so only that line differs. The sign-off
# command builds the bench with its own cell and SRAM models, as for LANES = 6.
tar -C "$root" -cf - rtl tb tests/cases designs signoff model doc constraints | tar -C "$copy" -xf -
sed -i -E "s/(localparam int LANES +)= [0-9]+;/\1= $lanes;/" "$copy/rtl/cdp_pkg.sv"
grep -Eq "localparam int LANES +=  ?$lanes;" "$copy/rtl/cdp_pkg.sv" || { echo "FAIL LANES not set in cdp_pkg"; exit 1; }

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

status=0
(cd "$copy" && signoff run signoff/greiz_cdp.toml --only bench) > "$copy/bench.log" 2>&1 || status=$?
grep -E "^(PASS|FAIL) +bench|figures:|^ +fail" "$copy/bench.log" || true
if [ $status -ne 0 ] || ! grep -Eq "^PASS +bench" "$copy/bench.log"; then
  echo "BENCH LANES=$lanes FAIL, see $copy/bench.log"
  exit 1
fi
echo "BENCH LANES=$lanes PASS"
