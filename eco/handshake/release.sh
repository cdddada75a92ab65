#!/usr/bin/env bash
# ============================================================================
# release.sh : release 1.3 from the committed files, independent steps side by side
# ============================================================================

# usage: release.sh   (from the project's root; make signoff calls it)
#
# Builds release 1.0 at both levels, the ring mux ECO, the power ECO and
# the handshake ECO, runs the sign-off command on the handshake ECO's
# configurations and the project's own checks on the handshake layouts.
# Steps that do not depend on each other run side by side, with the sum of
# threads within the machine's cores: release 1.0's top (8 threads) beside
# the partition's three ECOs (6), then each top ECO (6) beside the
# partition's sign-off and its own checks. The top's sign-off, whose mutant proofs time out under load, runs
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

# Sign-off of each handshake configuration in the frame's window, and of the
# whole run with the window open, each in its own folder and with its own
# record in runs/signoff.csv
signoff_partition() { signoff run signoff/cdp_channel_handshake.toml -j "$1"; }
signoff_top() { signoff run signoff/greiz_cdp_handshake.toml -j "$1"; }
signoff_partition_run() {
  signoff run signoff/cdp_channel_handshake.toml -j "$1" -D window=run -D name_suffix=_run \
    --out build/signoff/cdp_channel_handshake_run
}
signoff_top_run() {
  signoff run signoff/greiz_cdp_handshake.toml -j "$1" -D window=run -D name_suffix=_run -D partition_name=cdp_channel_handshake_run \
    --out build/signoff/greiz_cdp_handshake_run
}

# ----------------------------------------------------------------------------
# Release 1.0's partition, then its top beside the partition's ECOs
# ----------------------------------------------------------------------------

step partition_1_0 make --no-print-directory LEVEL=cdp_channel gds views

step top_1_0 make --no-print-directory LEVEL=greiz_cdp gds &
top_1_0=$!

# The RTL checks need only the patched copy.
( step handshake_switch_sim make --no-print-directory handshake-switch-sim
  step handshake_xcheck make --no-print-directory handshake-xcheck ) &
rtl_checks=$!

( step ring_partition make --no-print-directory eco-partition &&
  step power_partition make --no-print-directory power-partition &&
  step handshake_partition make --no-print-directory handshake-partition ) &
partition_ecos=$!

wait $partition_ecos
( step signoff_partition signoff_partition 4
  step handshake_switch_sim_layout make --no-print-directory handshake-switch-sim-layout ) &
partition_checks=$!

# ----------------------------------------------------------------------------
# The top's ECOs, one after the other
# ----------------------------------------------------------------------------

wait $top_1_0
step ring_top make --no-print-directory eco-top
step power_top make --no-print-directory power-top
step handshake_top make --no-print-directory handshake-top

# The top's sign-off reads the partition's report.
wait $partition_checks
step signoff_top signoff_top 8
wait $rtl_checks

# ----------------------------------------------------------------------------
# Checks on the handshake layouts, the hand-off views and the whole run's power
# ----------------------------------------------------------------------------

( step handshake_switch_sim_top make --no-print-directory handshake-switch-sim-top ) &
( step handshake_flat_timing make --no-print-directory handshake-flat-timing
  step handshake_capture_timing make --no-print-directory handshake-capture-timing
  step handoff make --no-print-directory handoff
  step handoff_shift_check make --no-print-directory handoff-shift-check ) &
( step handshake_xcheck_final make --no-print-directory handshake-xcheck-final
  step handshake_scan_shift_final make --no-print-directory handshake-scan-shift-final
  step handshake_slvt_share make --no-print-directory handshake-slvt-share
  step handshake_check_floorplan make --no-print-directory handshake-check-floorplan
  step handshake_ir_total make --no-print-directory handshake-ir-total ) &
( step signoff_partition_run signoff_partition_run 4 &&
  step signoff_top_run signoff_top_run 4 ) &
wait

cat "$steps"
if [ -f "$status_file" ]; then
  echo "RELEASE 1.3 FAIL: $(tr '\n' ' ' < "$status_file")"
  exit 1
fi
echo "RELEASE 1.3 PASS: every step passed"
