#!/bin/bash
# Four-state simulation of the top in Icarus: control outputs known after both resets.
# Arguments name RTL files that replace the design's files of the same name.
set -euo pipefail
cd "$(dirname "$0")/.."

DESIGN_JSON=designs/mariestad_hj.json
OUT=${OUT:-build/four_state}
BEATS=${BEATS:-tests/cases/smoke.beats}

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

for tool in yosys iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$DESIGN_JSON" "$BEATS" tb/models/fakeram_256x64.v tests/models/ICGx1_ASAP7_75t_R.v \
    tests/four_state_tb.sv "$@"; do
  [ -f "$file" ] || fail "no file $file"
done

# file list, with replacements
files=$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$DESIGN_JSON")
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
  sources+=("$file")
done

mkdir -p "$OUT"
rm -f "$OUT/rtl.v" "$OUT/four_state.vvp" "$OUT/four_state.log"

# Icarus can't index packed arrays by a loop variable, so Yosys elaborates the RTL first. proc
# turns each if into a multiplexer, whose unknown select gives an unknown result, where Icarus
# would take the else branch. Cells and SRAMs stay instances of their models.
yosys -q -l "$OUT/elaborate.log" -p "read_verilog -lib tests/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v; \
  read_slang --top mariestad_hj ${sources[*]}; hierarchy -check -top mariestad_hj; proc; opt_clean; \
  write_verilog -noattr $OUT/rtl.v" > /dev/null 2>&1 || { tail -n 20 "$OUT/elaborate.log"; fail "elaboration failed"; }

iverilog -g2012 -o "$OUT/four_state.vvp" -s four_state_tb \
  tb/models/fakeram_256x64.v tests/models/ICGx1_ASAP7_75t_R.v "$OUT/rtl.v" tests/four_state_tb.sv \
  > "$OUT/compile.log" 2>&1 || { cat "$OUT/compile.log"; fail "compilation failed"; }

vvp -n "$OUT/four_state.vvp" +beats="$BEATS" > "$OUT/four_state.log" 2>&1 || true
cat "$OUT/four_state.log"
grep -q "^FOUR-STATE FAIL" "$OUT/four_state.log" && exit 1
grep -qx "FOUR-STATE PASS" "$OUT/four_state.log" || fail "no verdict in $OUT/four_state.log"
