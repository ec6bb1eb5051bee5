#!/bin/bash
# Sign-off of both levels on their final databases: the whole sign-off run at each level and the
# project's own checks. Every step runs, and the script fails if any step fails.
# The two sign-off runs take longest, so they run in the background while the own checks run.
# Each records its figures in runs/signoff.csv.
# usage: scripts/signoff.sh; JOBS sets the top's sign-off cores (8 unless given), LANE_JOBS the
# lane's (2 unless given), THREADS each own check's (2 unless given).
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

for file in $LANE/final.odb $LANE/final.v $LANE/final.spef $TOP/final.odb $TOP/final.v $TOP/final.spef; do
  if [ ! -f "$file" ]; then
    echo "no file $file: build both levels first (make signoff)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# sign-off runs, in the background
declare -A pids
# The top's power and drop analysis takes each lane's power from the lane's own run, so the
# top's run starts once the lane's has ended (top-11, started together, read the lanes at 0 W).
start_whole hj_lane signoff/hj_lane.toml "$LANE_JOBS"

# floorplan, scan and layer targets
step lane-floorplan python3 scripts/check_floorplan.py $LANE/final.odb --level hj_lane
step top-floorplan python3 scripts/check_floorplan.py $TOP/final.odb --level mariestad_hj

# clock skew and insertion delay
step lane-clocks env CLOCK_DB=$LANE/final.odb $OPENROAD_RUN scripts/clock_report.tcl
step top-clocks env CLOCK_DB=$TOP/final.odb $OPENROAD_RUN scripts/clock_report.tcl

step lane-signoff finish_whole hj_lane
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
step lane-scan env NETLIST=$LANE/final.v scripts/scan_shift.sh hj_lane
step top-scan env NETLIST=$TOP/final.v LANE_NETLIST=$LANE/final.v scripts/scan_shift.sh mariestad_hj
step four-state scripts/four_state.sh

# handshake rules of the clock crossings, proved on the RTL
step cdc-formal env OUT=$OUT/cdc_formal scripts/cdc_formal.sh

# the sign-off runs' verdicts
step top-signoff finish_whole mariestad_hj

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
