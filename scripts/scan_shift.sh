#!/bin/bash
# Scan shift simulation through every chain of a level's stitched netlist, in Icarus or Verilator
# with cell models that Yosys writes from the kit's Liberty.
# usage: scripts/scan_shift.sh [LEVEL]; NETLIST, REPORT, LANE_NETLIST and LANE_REPORT may name
# other files, and SIMULATOR (icarus, verilator) the simulator.
set -euo pipefail
cd "$(dirname "$0")/.."

LEVEL=${1:-hj_lane}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
OUT=${OUT:-build/scan/$LEVEL}
REPORT=${REPORT:-build/$LEVEL/reports/scan_chains.txt}

# Icarus took 16 minutes at the top, with eight lanes, and Verilator 6, most of it compiling.
if [ "$LEVEL" = hj_lane ]; then
  SIMULATOR=${SIMULATOR:-icarus}
else
  SIMULATOR=${SIMULATOR:-verilator}
fi

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

case $SIMULATOR in
  icarus) tools="iverilog vvp" ;;
  verilator) tools="verilator make" ;;
  *) fail "no simulator $SIMULATOR" ;;
esac
for tool in yosys python3 $tools; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
mkdir -p "$OUT"
rm -f "$OUT"/netlist.v "$OUT"/lane.v "$OUT"/lane_report.txt "$OUT"/physical.v "$OUT"/chains.txt "$OUT"/wrapper.v \
  "$OUT"/shift.vvp "$OUT"/verilator/Vscan_shift_tb "$OUT"/shift.log

# stitched netlist
# The placement stage writes one. Without it, it is written here from the placed database.
if [ -n "${NETLIST:-}" ]; then
  [ -f "$NETLIST" ] || fail "no file $NETLIST"
  cp "$NETLIST" "$OUT/netlist.v"
elif [ -f "build/$LEVEL/placed.v" ]; then
  cp "build/$LEVEL/placed.v" "$OUT/netlist.v"
elif [ -f "build/$LEVEL/placed.odb" ]; then
  command -v openroad > /dev/null || fail "openroad is not installed"
  openroad -no_init -no_splash -exit <(echo "read_db build/$LEVEL/placed.odb; write_verilog $OUT/netlist.v") \
    > "$OUT/write_verilog.log" 2>&1 || fail "can't write the netlist from build/$LEVEL/placed.odb"
else
  fail "no stitched netlist or database for $LEVEL under build/$LEVEL"
fi
[ -f "$REPORT" ] || fail "no chain report $REPORT"
cp "$REPORT" "$OUT/report.txt"

# hardened lane
# The top holds the lane as a block, so the chains on its lane ports run through the lane's own
# netlist, counted against the lane's report.
lane_files=()
lane_options=()
if [ "$LEVEL" != hj_lane ]; then
  LANE_NETLIST=${LANE_NETLIST:-build/hj_lane/final.v}
  LANE_REPORT=${LANE_REPORT:-build/hj_lane/reports/scan_chains.txt}
  [ -f "$LANE_NETLIST" ] || fail "no lane netlist $LANE_NETLIST"
  [ -f "$LANE_REPORT" ] || fail "no lane chain report $LANE_REPORT"
  cp "$LANE_NETLIST" "$OUT/lane.v"
  cp "$LANE_REPORT" "$OUT/lane_report.txt"
  lane_files=("$OUT/lane.v")
  lane_options=(--block-netlist "$OUT/lane.v" --block-report "$OUT/lane_report.txt")
fi

# chains
python3 scripts/scan_chains.py "$OUT/netlist.v" "$OUT/report.txt" "$OUT/chains.txt" "$OUT/wrapper.v" \
  "${lane_options[@]}" || fail "chains differ from the reports"
ports=$(wc -l < "$OUT/chains.txt")

# cell models
# The clock gate has no function in Liberty, so its model is our own.
read_libs=""
for vt in L R SL; do
  for group in INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
      AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
    [ -f "$LIB_DIR/asap7sc7p5t_$group" ] || fail "no Liberty file $LIB_DIR/asap7sc7p5t_$group"
    read_libs+="read_liberty -overwrite -ignore_miss_func $LIB_DIR/asap7sc7p5t_$group; "
  done
done
CELLS=${CELLS:-$(dirname "$OUT")/cells.v}
if [ ! -s "$CELLS" ]; then
  yosys -q -l "${CELLS%.v}.log" -p "$read_libs delete ICG*; write_verilog -noattr $CELLS" \
    > /dev/null 2>&1 || fail "can't write cell models (${CELLS%.v}.log)"
fi

# Taps and other cells without pins have no Liberty entry.
cat "$OUT/netlist.v" "${lane_files[@]}" | grep -oE "^\s*(TAPCELL|FILLER|DECAP)\w*" | sort -u | sed 's/.*/module & (); endmodule/' > "$OUT/physical.v" || true

# Clock gates of every threshold voltage take the one behavioural model under their own name.
: > "$OUT/clock_gates.v"
for gate in $(cat "$OUT/netlist.v" "${lane_files[@]}" | grep -oE "^\s*ICG\w+" | sed "s/^\s*//" | sort -u); do
  sed "s/ICGx1_ASAP7_75t_R/$gate/" tests/models/ICGx1_ASAP7_75t_R.v >> "$OUT/clock_gates.v"
done
# A level without clock gates (the lane) needs no model; a netlist that names a clock gate that
# the search above missed fails.
if [ ! -s "$OUT/clock_gates.v" ] && cat "$OUT/netlist.v" "${lane_files[@]}" | grep -q "ICG"; then
  fail "the netlists name a clock gate, but no clock gate instance was found"
fi

# shift
sources=("$CELLS" "$OUT/physical.v" "$OUT/clock_gates.v" tb/models/fakeram_256x64.v
  "${lane_files[@]}" "$OUT/netlist.v" "$OUT/wrapper.v" tests/scan_shift_tb.sv)
if [ "$SIMULATOR" = icarus ]; then
  iverilog -g2012 -o "$OUT/shift.vvp" -s scan_shift_tb -DSCAN_PORTS="$ports" "${sources[@]}" \
    > "$OUT/compile.log" 2>&1 || { tail -n 20 "$OUT/compile.log"; fail "compilation failed"; }
  vvp -n "$OUT/shift.vvp" +chains="$OUT/chains.txt" > "$OUT/shift.log" 2>&1 || true
else
  verilator --binary --timing --timescale 1ns/1ps -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -DSCAN_PORTS="$ports" --Mdir "$OUT/verilator" "${sources[@]}" \
    > "$OUT/compile.log" 2>&1 || { tail -n 20 "$OUT/compile.log"; fail "compilation failed"; }
  "$OUT/verilator/Vscan_shift_tb" +chains="$OUT/chains.txt" > "$OUT/shift.log" 2>&1 || true
fi
cat "$OUT/shift.log"
grep -q "^SCAN FAIL" "$OUT/shift.log" && exit 1
grep -qx "SCAN PASS" "$OUT/shift.log" || fail "no verdict in $OUT/shift.log"
