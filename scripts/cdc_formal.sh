#!/bin/bash
# Proof of the crossings' handshake rules (tb/hj_cdc_checks.sv) in the lane's and the top's ring nodes
# Arguments name RTL files that replace the design's files of the same name.
set -euo pipefail
cd "$(dirname "$0")/.."

DESIGN_JSON=designs/mariestad_hj.json
CHECKS=tb/hj_cdc_checks.sv
OUT=${OUT:-build/cdc_formal}

fail() {
  echo "CDC FORMAL FAIL: $*"
  exit 1
}

for tool in sby yosys yosys-abc python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$DESIGN_JSON" "$CHECKS" "$@"; do
  [ -f "$file" ] || fail "no file $file"
done

# file list, with replacements
files=$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
  "$DESIGN_JSON")
[ -n "$files" ] || fail "no RTL files in $DESIGN_JSON"
sources=()
for file in $files; do
  [ -f "$file" ] || fail "no file $file"
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      echo "replaced: $file by $replacement"
      file=$replacement
    fi
  done
  sources+=("$(realpath "$file")")
done
sources+=("$(realpath "$CHECKS")")

# Every lane holds the same ring node with one snapshot crossing, and the top's node holds the
# other snapshot crossing and the configuration crossing. Each crossing carries two assertions,
# and a count that differs means that a bind no longer reaches its module.
# Both clocks, both resets and every input are free, so the solver tries every order of clock
# edges and every reset sequence, from any start state.
mkdir -p "$OUT"
cat > "$OUT/cdc.sby" << EOF
[tasks]
lane
top

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
lane: read_slang --top hj_lane_ring ${sources[*]}
top: read_slang --top hj_top_ring ${sources[*]}
lane: select -assert-count 2 t:\$check
top: select -assert-count 4 t:\$check
prep
EOF

status=0
sby -f "$OUT/cdc.sby" > "$OUT/cdc.log" 2>&1 || status=$?
grep -E "Assert failed|failed assertion|DONE|ERROR" "$OUT/cdc.log" || true
[ "$status" -eq 0 ] || fail "see $OUT/cdc.log and the traces under $OUT/cdc_*/engine_0"
for task in lane top; do
  grep -qx "PASS.*" "$OUT/cdc_$task/status" || fail "task $task has no PASS in $OUT/cdc_$task/status"
done
echo "CDC FORMAL PASS"
