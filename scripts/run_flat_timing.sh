#!/usr/bin/env bash
# ============================================================================
# run_flat_timing.sh : flat timing and clock figures, every mode and corner
# ============================================================================

set -uo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
cd "$project"

level=greiz_cdp
modes="fast standard shift"
corners="SS FF"
jobs=4
min_slack=0
out=""

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

while [[ $# -gt 0 ]]; do
  case $1 in
    --level)             level=$2; shift 2 ;;
    --modes)             modes=$2; shift 2 ;;
    --corners)           corners=$2; shift 2 ;;
    --jobs)              jobs=$2; shift 2 ;;
    --min-slack)         min_slack=$2; shift 2 ;;
    --out)               out=$2; shift 2 ;;
    --top-netlist)       TOP_NETLIST=$2; shift 2 ;;
    --top-spef)          TOP_SPEF=$2; shift 2 ;;
    --partition-netlist) PARTITION_NETLIST=$2; shift 2 ;;
    --partition-spef)    PARTITION_SPEF=$2; shift 2 ;;
    --sdc-dir)           SDC_DIR=$2; shift 2 ;;
    *) echo "FAIL unknown argument $1"; exit 1 ;;
  esac
done

export TOP_NETLIST=${TOP_NETLIST:-build/greiz_cdp/12_final.v}
export TOP_SPEF=${TOP_SPEF:-build/greiz_cdp/12_final.spef}
export PARTITION_NETLIST=${PARTITION_NETLIST:-build/cdp_channel/12_final.v}
export PARTITION_SPEF=${PARTITION_SPEF:-build/cdp_channel/12_final.spef}
export SDC_DIR=${SDC_DIR:-$project/constraints}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${out:-build/flat/$level}

case $level in
  greiz_cdp|cdp_channel) ;;
  *) echo "FAIL unknown level $level"; exit 1 ;;
esac
for mode in $modes; do
  case $mode in
    fast|standard|shift|capture) ;;
    *) echo "FAIL unknown mode $mode"; exit 1 ;;
  esac
done
for corner in $corners; do
  case $corner in
    SS|FF) ;;
    *) echo "FAIL unknown corner $corner"; exit 1 ;;
  esac
done
if [[ -z ${modes// } || -z ${corners// } ]]; then
  echo "FAIL no mode or no corner given"
  exit 1
fi
command -v sta > /dev/null || { echo "FAIL no sta on the path"; exit 1; }

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One sta session for each mode and corner, so that no two modes or corners
# share a timer.
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rc "$out"/*.rpt "$out"/*.summary
running=0
for mode in $modes; do
  for corner in $corners; do
    label=${mode}_$corner
    (
      FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LEVEL=$level FLAT_OUT=$out \
        timeout 1800 sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$out/$label.log" 2>&1
      echo $? > "$out/$label.rc"
    ) &
    running=$((running + 1))
    if (( running >= jobs )); then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

failures=0
fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

number='-?[0-9]+\.[0-9]+'
printf '%-9s %-6s %-6s %10s %12s  %s\n' mode corner check "WNS (ps)" "TNS (ps)" "worst endpoint"
for mode in $modes; do
  for corner in $corners; do
    label=${mode}_$corner
    rc=$(cat "$out/$label.rc" 2> /dev/null || echo none)
    if [[ $rc != 0 ]]; then
      fail "$label: session ended with status $rc ($out/$label.log)"
      grep '^FAIL' "$out/$label.log" | sed 's/^/    /'
      continue
    fi
    checks=hold
    [[ $corner == SS ]] && checks="setup hold"
    for check in $checks; do
      line=$(grep -E "^$mode $corner $check wns $number tns $number endpoint \S+$" "$out/$label.summary" 2> /dev/null)
      if [[ -z $line ]]; then
        fail "$label $check: no figures in $out/$label.summary"
        continue
      fi
      read -r _ _ _ _ wns _ tns _ endpoint <<< "$line"
      printf '%-9s %-6s %-6s %10s %12s  %s\n' "$mode" "$corner" "$check" "$wns" "$tns" "$endpoint"
      if awk -v slack="$wns" -v limit="$min_slack" 'BEGIN { exit !(slack < limit) }'; then
        fail "$label $check: worst slack $wns ps under $min_slack ps at $endpoint"
      fi
    done
  done
done

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------

insertion_limit=600
partition_skew_limit=80
level_skew_limit=100

if [[ $corners == *SS* && $modes != capture ]]; then
  echo
  printf '%-9s %-12s %-9s %6s %15s %10s %10s\n' mode level clock sinks "insertion (ps)" "skew (ps)" "mean (ps)"
fi
for mode in $modes; do
  [[ $mode == capture || $corners != *SS* ]] && continue
  summary=$out/${mode}_SS.summary
  [[ -f $summary ]] || continue
  unclocked=$(grep -E "^clock $mode unclocked [0-9]+$" "$summary" | awk '{ print $4 }')
  if [[ -z $unclocked ]]; then
    fail "$mode: no clock figures in $summary"
    continue
  fi
  if (( unclocked > 0 )); then
    fail "$mode: $unclocked tree sinks have no clock, several clocks or no rising edge"
  fi
  lines=$(grep -E "^clock $mode \S+ \S+ sinks [0-9]+ insertion $number skew $number mean $number latest \S+$" "$summary")
  if [[ -z $lines ]]; then
    fail "$mode: no clock figures in $summary"
    continue
  fi
  while read -r _ _ copy clock _ sinks _ insertion _ skew _ mean _ latest; do
    printf '%-9s %-12s %-9s %6s %15s %10s %10s\n' "$mode" "$copy" "$clock" "$sinks" "$insertion" "$skew" "$mean"
    if awk -v value="$insertion" -v limit="$insertion_limit" 'BEGIN { exit !(value > limit) }'; then
      fail "$mode $copy $clock: insertion $insertion ps over $insertion_limit ps at $latest"
    fi
    if [[ $copy != top ]] && awk -v value="$skew" -v limit="$partition_skew_limit" 'BEGIN { exit !(value > limit) }'; then
      fail "$mode $copy $clock: skew $skew ps over $partition_skew_limit ps"
    fi
    if [[ $level == greiz_cdp && $copy != top ]]; then
      top_mean=$(awk -v clock="$clock" '$3 == "top" && $4 == clock { print $12 }' <<< "$lines")
      if [[ -z $top_mean ]]; then
        fail "$mode $copy $clock: the top has no sink on $clock to compare with"
      elif awk -v a="$mean" -v b="$top_mean" -v limit="$level_skew_limit" 'BEGIN { d = a - b; if (d < 0) d = -d; exit !(d > limit) }'; then
        fail "$mode $copy $clock: mean $mean ps against the top's $top_mean ps, over $level_skew_limit ps apart"
      fi
    fi
  done <<< "$lines"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

echo
if [[ $level == greiz_cdp && $TOP_SPEF == none ]]; then
  echo "TRIAL flat timing of $level without top SPEF, not a sign-off result: $failures failures"
  (( failures == 0 ))
  exit
fi
if (( failures )); then
  echo "FLAT TIMING FAIL $level: $failures failures"
  exit 1
fi
echo "FLAT TIMING PASS $level"
