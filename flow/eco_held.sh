#!/bin/bash
# The fifth ECO round of the top (eco5): passes of edits whose nets are routed with every other
# net's wires held. Each pass (flow/eco_edges.tcl) extracts the database before it in a session of
# its own, then changes only the nets over a limit and the pins under the hold margins; its changed
# nets are routed alone (flow/eco_route.py route) and spliced into its database (flow/eco_route.py
# splice). The next pass judges them on their routes. The round ends with the first pass that
# finds nothing to change, or after ECO_PASSES passes; it fails if the last pass still changed
# something, since nothing then judged its routes.
#
# Environment: OUT, THREADS, ECO_SOURCE (eco4), ECO_PASSES (4), and the settings of the scripts.
set -euo pipefail
: "${OUT:?}" "${THREADS:?}"
openroad=${OPENROAD:-openroad}
source=${ECO_SOURCE:-eco4}
passes=${ECO_PASSES:-4}
mkdir -p "$OUT/logs"
for pass in $(seq 1 "$passes"); do
  name=eco5_$pass
  echo "eco5: pass $pass from $source"
  ECO_SOURCE=$source ECO_PASS=$name ECO_STEP=extract \
    "$openroad" -no_init -no_splash -exit -threads "$THREADS" flow/eco_edges.tcl > "$OUT/logs/${name}_extract.log" 2>&1 ||
    { tail -n 30 "$OUT/logs/${name}_extract.log"; exit 1; }
  ECO_SOURCE=$source ECO_PASS=$name \
    "$openroad" -no_init -no_splash -exit -threads "$THREADS" flow/eco_edges.tcl > "$OUT/logs/$name.log" 2>&1 ||
    { tail -n 30 "$OUT/logs/$name.log"; exit 1; }
  grep -E "^$name (start|edited) |pins over|nets to repair|under the hold margin|setup miss|nets changed" "$OUT/logs/$name.log" || true
  if [ ! -s "$OUT/$name.changed" ]; then
    echo "eco5: pass $pass changed nothing; the round ends on $source"
    cp "$OUT/$source.odb" "$OUT/eco5.odb"
    exit 0
  fi
  "$openroad" -python -no_init -no_splash -exit flow/eco_route.py route "$OUT/${name}_edit.def" \
    "$OUT/${name}_routed.def" "$OUT/$name.changed" "$THREADS" > "$OUT/logs/${name}_route.log" 2>&1 ||
    { tail -n 30 "$OUT/logs/${name}_route.log"; exit 1; }
  grep "^eco_route" "$OUT/logs/${name}_route.log"
  "$openroad" -python -no_init -no_splash -exit flow/eco_route.py splice "$OUT/${name}_edit.odb" \
    "$OUT/${name}_routed.def" "$OUT/$name.changed" "$OUT/$name.odb" > "$OUT/logs/${name}_splice.log" 2>&1 ||
    { tail -n 30 "$OUT/logs/${name}_splice.log"; exit 1; }
  grep "^eco_route" "$OUT/logs/${name}_splice.log"
  source=$name
done
echo "eco5: pass $passes still changed nets, and no pass judged their routes"
exit 1
