#!/bin/bash
# Landing checks: model, benches, the crossings' proof, the lane's flow to placement, early sign-off
# and the floorplan
set -uo pipefail

MUTANTS=${MUTANTS:-1}
JOBS=${JOBS:-4}
LANE_PLACED=build/hj_lane/placed.odb
TOP_NETLIST=build/mariestad_hj/synth.v

cd "$(dirname "$0")/.."

# A bare environment may have no home, and the tools keep caches there.
if [ -z "${HOME:-}" ] || [ ! -w "${HOME}" ]; then
  HOME=$(mktemp -d)
  export HOME
fi

# tools
# make and python3 come from Debian. The EDA tools and signoff are installed with the machine
# image, so a missing one stops the run.
missing_packages=()
for tool in make python3; do
  if ! command -v "$tool" > /dev/null; then
    missing_packages+=("$tool")
  fi
done
if [ ${#missing_packages[@]} -gt 0 ]; then
  apt-get update -q
  DEBIAN_FRONTEND=noninteractive apt-get install -y -q "${missing_packages[@]}"
fi
for tool in signoff verilator yosys sby openroad python3 make; do
  if ! command -v "$tool" > /dev/null; then
    echo "ci: $tool is not installed, so the checks can't run"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

mkdir -p build/ci
passed=0
failed=0
failures=()

# Runs one step with its log under build/ci and counts it.
step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 30 "build/ci/$name.log"
    echo "   FAILED (build/ci/$name.log)"
  fi
}

# A sign-off run passes on exit 0 with a verdict of PASS, PARTIAL or OPEN.
signoff_step() {
  local name=$1
  shift
  signoff run -j "$JOBS" --out "build/ci/$name" "$@" || return 1
}

check_verdict() {
  local name=$1
  tail -n 5 "build/ci/$name.log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

signoff_checked() {
  local name=$1
  shift
  signoff_step "$name" "$@" && check_verdict "$name"
}

bench_checks=lock,design,bench,coverage
if [ "$MUTANTS" = 1 ]; then
  bench_checks=$bench_checks,mutants
fi

# reference model
step model python3 model/test_model.py

# benches on the RTL
step lane-bench signoff_checked lane-bench signoff/hj_lane.toml --only "$bench_checks"
step top-bench signoff_checked top-bench signoff/mariestad_hj.toml --only "$bench_checks"

# handshake rules of the clock crossings, proved on the RTL
step cdc-formal env OUT=build/ci/cdc_formal scripts/cdc_formal.sh

# lane flow through placement
step lane-place make LEVEL=hj_lane place
step lane-checks make LEVEL=hj_lane -o build/hj_lane/placed.odb check-placed

# constraints on the placed lane and the synthesized top
step lane-early signoff_checked lane-early signoff/hj_lane.toml --early "$LANE_PLACED"
step top-synth make LEVEL=mariestad_hj synth
step top-early signoff_checked top-early signoff/mariestad_hj.toml --early "$TOP_NETLIST"

# floorplan and scan targets of the placed lane
step floorplan python3 scripts/check_floorplan.py "$LANE_PLACED"

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
