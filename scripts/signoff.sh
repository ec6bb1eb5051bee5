#!/bin/bash
# Sign-off of both levels on their final databases: the whole sign-off run at each level and the
# project's own checks. Every step runs, and the script fails if any step fails.
# The two sign-off runs take longest, so they run in the background while the own checks run.
# Each records its figures in runs/signoff.csv.
# usage: scripts/signoff.sh [hj_lane | mariestad_hj]; with no level, both in turn. The lane's part
# writes its counts to build/signoff/hj_lane.summary, and the top's part counts them with its own,
# so that make signoff signs off the lane before it builds the top. JOBS sets the top's sign-off
# cores (8 unless given), LANE_JOBS the lane's (2 unless given), THREADS each own check's (2 unless
# given).
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
LANE_JOBS=${LANE_JOBS:-2}
export THREADS=${THREADS:-2}
OUT=build/signoff
LANE=build/hj_lane
TOP=build/mariestad_hj
OPENROAD_RUN="openroad -no_init -no_splash -exit -threads $THREADS"

mkdir -p "$OUT"
passed=0
failed=0
failures=()

# Runs one step with its log under build/signoff and counts it.
step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 20 "$OUT/$name.log"
    echo "   FAILED ($OUT/$name.log)"
  fi
}

# A whole sign-off run starts in the background, and passes only with the verdict SIGNOFF PASS.
start_whole() {
  local name=$1
  local config=$2
  local jobs=$3
  signoff run -j "$jobs" --record --out "$OUT/$name" "$config" > "$OUT/$name.verdict" 2>&1 &
  pids[$name]=$!
  echo "== $name: signoff run -j $jobs --record $config, in the background"
}

finish_whole() {
  local name=$1
  wait "${pids[$name]}"
  local status=$?
  cat "$OUT/$name.verdict"
  [ "$status" -eq 0 ] && tail -n 1 "$OUT/$name.verdict" | grep -q '^SIGNOFF PASS'
}

LEVELS=${1:-hj_lane mariestad_hj}
case "$LEVELS" in
  hj_lane|mariestad_hj|"hj_lane mariestad_hj") ;;
  *) echo "unknown level $LEVELS (hj_lane or mariestad_hj)"; echo "0 passed, 1 failed"; exit 1 ;;
esac

need() {
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "no file $file: build the level first (make signoff)"
      echo "$passed passed, $((failed + 1)) failed"
      exit 1
    fi
  done
}

declare -A pids

if [[ " $LEVELS " == *" hj_lane "* ]]; then
  need $LANE/final.odb $LANE/final.v $LANE/final.spef
  rm -f "$OUT/hj_lane.summary"
  # The top's power and drop analysis takes each lane's power from the lane's own run, so the
  # top's run starts once the lane's has ended (top-11, started together, read the lanes at 0 W).
  start_whole hj_lane signoff/hj_lane.toml "$LANE_JOBS"
  step lane-floorplan python3 scripts/check_floorplan.py $LANE/final.odb --level hj_lane
  step lane-clocks env CLOCK_DB=$LANE/final.odb $OPENROAD_RUN scripts/clock_report.tcl
  step lane-scan env NETLIST=$LANE/final.v scripts/scan_shift.sh hj_lane
  step lane-signoff finish_whole hj_lane
  echo "$passed $failed ${failures[*]}" > "$OUT/hj_lane.summary"
fi

if [[ " $LEVELS " == *" mariestad_hj "* ]]; then
  need $LANE/final.odb $LANE/final.v $LANE/final.spef $TOP/final.odb $TOP/final.v $TOP/final.spef
  if [ "$LEVELS" = mariestad_hj ]; then
    # the lane's part, run before the top was built
    if [ -f "$OUT/hj_lane.summary" ]; then
      read -r lane_passed lane_failed lane_failures < "$OUT/hj_lane.summary"
      echo "== hj_lane: $lane_passed passed, $lane_failed failed ($OUT/hj_lane.summary)"
      passed=$((passed + lane_passed))
      failed=$((failed + lane_failed))
      failures+=($lane_failures)
    else
      echo "== hj_lane: no $OUT/hj_lane.summary; the lane's part has not run (scripts/signoff.sh hj_lane)"
      failed=$((failed + 1))
      failures+=(hj_lane)
    fi
  fi

  step top-floorplan python3 scripts/check_floorplan.py $TOP/final.odb --level mariestad_hj
  step top-clocks env CLOCK_DB=$TOP/final.odb $OPENROAD_RUN scripts/clock_report.tcl
  start_whole mariestad_hj signoff/mariestad_hj.toml "$JOBS"

  # flat timing across the hierarchy on extracted wires
  for corner in ss ff; do
    for mode in func shift; do
      # At SS the run also holds the top's share at every lane pin to the lane's budget and writes
      # the shares (scripts/budget_shares.tcl).
      shares=""
      if [ "$corner" = ss ]; then
        shares=build/flatcheck/$corner-$mode/shares.csv
      fi
      step flat-$corner-$mode env FLAT_WORK=build/flatcheck/$corner-$mode FLAT_SHARES=$shares scripts/flat_timing.sh $corner $mode
    done
  done

  # lane budgets: the lane's measured share of each path, and its sum with the top's measured share
  step budgets python3 scripts/check_budgets.py constraints/hj_lane.func.sdc $LANE/final.odb \
    --shares build/flatcheck/ss-func/shares.csv

  # scan chains and four-state simulation
  step top-scan env NETLIST=$TOP/final.v LANE_NETLIST=$LANE/final.v scripts/scan_shift.sh mariestad_hj
  step four-state scripts/four_state.sh

  # handshake rules of the clock crossings, proved on the RTL
  step cdc-formal env OUT=$OUT/cdc_formal scripts/cdc_formal.sh

  # the sign-off run's verdict
  step top-signoff finish_whole mariestad_hj
fi

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
