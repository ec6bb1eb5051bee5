#!/bin/bash
# Scan shift simulation through every chain of a level's stitched netlist, in Icarus with cell
# models that Yosys writes from the kit's Liberty.
# usage: scripts/scan_shift.sh [LEVEL]; NETLIST and REPORT may name other files.
set -euo pipefail
cd "$(dirname "$0")/.."

LEVEL=${1:-hj_lane}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
OUT=${OUT:-build/scan/$LEVEL}
REPORT=${REPORT:-build/$LEVEL/reports/scan_chains.txt}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

for tool in yosys iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
mkdir -p "$OUT"
rm -f "$OUT"/netlist.v "$OUT"/physical.v "$OUT"/chains.txt "$OUT"/wrapper.v "$OUT"/shift.vvp "$OUT"/shift.log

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

# chains
python3 scripts/scan_chains.py "$OUT/netlist.v" "$OUT/report.txt" "$OUT/chains.txt" "$OUT/wrapper.v" \
  || fail "chains differ from the report"
ports=$(grep -c "^\s*input\s*\\\\scan_in\[" "$OUT/netlist.v") || fail "no scan_in ports in the netlist"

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
if [ ! -s build/scan/cells.v ]; then
  yosys -q -l build/scan/cells.log -p "$read_libs delete ICG*; write_verilog -noattr build/scan/cells.v" \
    > /dev/null 2>&1 || fail "can't write cell models (build/scan/cells.log)"
fi

# Taps and other cells without pins have no Liberty entry.
grep -oE "^\s*(TAPCELL|FILLER|DECAP)\w*" "$OUT/netlist.v" | sort -u | sed 's/.*/module & (); endmodule/' > "$OUT/physical.v" || true

# shift
iverilog -g2012 -o "$OUT/shift.vvp" -s scan_shift_tb -DSCAN_PORTS="$ports" \
  build/scan/cells.v "$OUT/physical.v" tests/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v \
  "$OUT/netlist.v" "$OUT/wrapper.v" tests/scan_shift_tb.sv > "$OUT/compile.log" 2>&1 \
  || { tail -n 20 "$OUT/compile.log"; fail "compilation failed"; }
vvp -n "$OUT/shift.vvp" +chains="$OUT/chains.txt" > "$OUT/shift.log" 2>&1 || true
cat "$OUT/shift.log"
grep -q "^SCAN FAIL" "$OUT/shift.log" && exit 1
grep -qx "SCAN PASS" "$OUT/shift.log" || fail "no verdict in $OUT/shift.log"
