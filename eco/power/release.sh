#!/usr/bin/env bash
# ============================================================================
# release.sh : release 1.2 from the committed files, independent steps side by side
# ============================================================================

# usage: release.sh   (from the project's root; make signoff calls it)
#
# Builds release 1.0 at both levels, the ring mux ECO and the power ECO,
# runs the sign-off command on the power ECO's configurations and the
# project's own checks on the power layouts. Steps that do not depend on
# each other run side by side, with the sum of threads within the machine's
# cores: release 1.0's top (8 threads) beside the partition's two ECOs (6),
# then each top ECO (6) beside the partition's sign-off and its own
# checks. The top's sign-off, whose mutant proofs time out under load, runs
# beside single-thread simulations only. Every step runs whatever an
# earlier one gave, and the script fails if any step failed. Each step's
# log and its start, end and minutes go to build/release/.
set -uo pipefail

out=build/release
mkdir -p "$out"
steps=$out/steps.txt
: > "$steps"
status_file=$out/failed
rm -f "$status_file"

# step NAME COMMAND...: runs the command, logs it and records its times
step() {
  local name=$1
  shift
  local start end rc
  start=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  rc=$?
  end=$(date +%s)
  printf "%-28s %s  %s  %6.1f min  %s\n" "$name" "$(date -u -d @"$start" +%H:%M)" \
    "$(date -u -d @"$end" +%H:%M)" "$(echo "($end - $start) / 60" | bc -l)" \
    "$([ $rc -eq 0 ] && echo ok || echo "FAILED (exit $rc)")" >> "$steps"
  [ $rc -eq 0 ] || echo "$name" >> "$status_file"
  return $rc
}

# Sign-off of each power configuration in the frame's window, and of the
# whole run with the window open, each in its own folder and with its own
# record in runs/signoff.csv
signoff_partition() { signoff run signoff/cdp_channel_power.toml -j "$1"; }
signoff_top() { signoff run signoff/greiz_cdp_power.toml -j "$1"; }
signoff_partition_run() {
  signoff run signoff/cdp_channel_power.toml -j "$1" -D window=run -D name_suffix=_run \
    --out build/signoff/cdp_channel_power_run
}
signoff_top_run() {
  signoff run signoff/greiz_cdp_power.toml -j "$1" -D window=run -D name_suffix=_run -D partition_name=cdp_channel_power_run \
    --out build/signoff/greiz_cdp_power_run
}

# ----------------------------------------------------------------------------
# Release 1.0's partition, then its top beside the partition's ECOs
# ----------------------------------------------------------------------------

step partition_1_0 make --no-print-directory LEVEL=cdp_channel gds views

step top_1_0 make --no-print-directory LEVEL=greiz_cdp gds &
top_1_0=$!

# The RTL checks need only the patched copy.
( step power_switch_sim make --no-print-directory power-switch-sim
  step power_xcheck make --no-print-directory power-xcheck ) &
rtl_checks=$!

( step ring_partition make --no-print-directory eco-partition &&
  step power_partition make --no-print-directory power-partition ) &
partition_ecos=$!

wait $partition_ecos
( step signoff_partition signoff_partition 4
  step power_switch_sim_layout make --no-print-directory power-switch-sim-layout ) &
partition_checks=$!

# ----------------------------------------------------------------------------
# The top's ECOs, one after the other
# ----------------------------------------------------------------------------

wait $top_1_0
step ring_top make --no-print-directory eco-top
step power_top make --no-print-directory power-top

# The top's sign-off reads the partition's report.
wait $partition_checks
step signoff_top signoff_top 8
wait $rtl_checks

# ----------------------------------------------------------------------------
# Checks on the power layouts and the whole run's power
# ----------------------------------------------------------------------------

( step power_switch_sim_top make --no-print-directory power-switch-sim-top ) &
( step power_flat_timing make --no-print-directory power-flat-timing
  step power_capture_timing make --no-print-directory power-capture-timing ) &
( step power_xcheck_final make --no-print-directory power-xcheck-final
  step power_scan_shift_final make --no-print-directory power-scan-shift-final
  step power_slvt_share make --no-print-directory power-slvt-share
  step power_check_floorplan make --no-print-directory power-check-floorplan
  step power_macro_insertion make --no-print-directory power-macro-insertion
  step power_ir_total make --no-print-directory power-ir-total ) &
( step signoff_partition_run signoff_partition_run 4 &&
  step signoff_top_run signoff_top_run 4 ) &
wait

cat "$steps"
if [ -f "$status_file" ]; then
  echo "RELEASE 1.2 FAIL: $(tr '\n' ' ' < "$status_file")"
  exit 1
fi
echo "RELEASE 1.2 PASS: every step passed"
