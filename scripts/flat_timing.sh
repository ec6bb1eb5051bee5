#!/bin/bash
# Flat timing of the top and its eight lanes in OpenSTA, one corner and mode a run.
# usage: scripts/flat_timing.sh [--placed] CORNER MODE [BUILD], with CORNER ss or ff and MODE func or shift
# At ss the run also holds the top's share at every lane pin to the lane's budget, and writes the
# shares to FLAT_SHARES, or to shares.csv in FLAT_WORK unless that is given.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL: $*"
  exit 1
}

# The final netlists are timed unless --placed is given. Placed netlists have neither a clock tree
# nor parasitics, so such a run is an estimate only.
stage=final
if [ "${1:-}" = "--placed" ]; then
  stage=placed
  echo "ESTIMATE: placed netlists, no clock tree and no parasitics"
  shift
fi
[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: $0 [--placed] CORNER MODE [BUILD]"

export FLAT_CORNER=$1
export FLAT_MODE=$2
export FLAT_BUILD=${3:-build}
export FLAT_STAGE=$stage
export FLAT_WORK=${FLAT_WORK:-build/flatcheck}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
THREADS=${THREADS:-4}

command -v sta > /dev/null || fail "sta is not installed"
[ -d "$FLAT_BUILD" ] || fail "no folder $FLAT_BUILD"

# OpenSTA goes on after a failed command in a script, so its exit code alone proves nothing. The
# run passes only on exit 0 with its own PASS line.
log=$(mktemp)
trap 'rm -f "$log"' EXIT
sta -no_init -no_splash -threads "$THREADS" -exit scripts/flat_timing.tcl 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
  exit "$status"
fi
grep -q "^Error" "$log" && fail "OpenSTA reported an error"
grep -q "^flat timing $FLAT_CORNER $FLAT_MODE: PASS" "$log" || fail "no verdict from the flat run"
exit 0
