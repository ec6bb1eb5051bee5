#!/bin/bash
# The fifth ECO round of the top (eco5): passes of edits whose nets are routed with every other
# net's wires held. Each pass (flow/eco_edges.tcl) extracts the database before it in a session of
# its own, then changes only the nets over a limit and the pins under the hold margins (and routes
# again the nets listed for a layer range that are not in it, ECO_FLAT_LAYERS, resolved first by
# flow/eco_anchors.tcl); its changed
# nets are routed alone (flow/eco_route.py route) and spliced into its database (flow/eco_route.py
# splice). The next pass judges them on their routes. A pass that finds nothing to change runs the
# router's own check on its source (flow/eco_route.py check); if a finding lies between a net
# that a pass routed with the other wires held (since the last repair) and another net, the router
# repairs the source with every wire kept (flow/eco_route.py repair), and the next pass judges the
# repaired wires in turn. The round ends with the first pass that finds nothing to change and no
# such finding, or after ECO_PASSES passes; it fails if the last pass still changed something,
# since nothing then judged its routes.
#
# Environment: OUT, THREADS, ECO_SOURCE (eco4), ECO_PASSES (8), ECO_FIRST_PASS (1; a later pass
# takes up a round whose earlier passes' databases and .nets files are in OUT, from the pass
# before it, and counts every earlier pass as routed with held wires), ECO_REPAIR_TRIES (4) and
# ECO_REPAIR_STEPS (5), and the settings of the scripts.
set -euo pipefail
: "${OUT:?}" "${THREADS:?}"
openroad=${OPENROAD:-openroad}
source=${ECO_SOURCE:-eco4}
passes=${ECO_PASSES:-8}
first=${ECO_FIRST_PASS:-1}
if [ "$first" -gt 1 ]; then
  source=eco5_$((first - 1))
fi
export THREADS
mkdir -p "$OUT/logs"
# The lists for flat timing (ECO_FLAT_SIZES, ECO_FLAT_LAYERS) name pins of the synthesized netlist;
# flow/eco_anchors.tcl resolves them into this layout's instances on the round's source, once, and
# every pass reads the resolved lists. A round taken up at a later pass reads those of its start.
resolved=$OUT/eco5_flat
if [ "$first" -eq 1 ]; then
  rm -f "${resolved}_sizes.txt" "${resolved}_layers.txt"
  ECO_SOURCE=$source ECO_RESOLVED=$resolved \
    "$openroad" -no_init -no_splash -exit -threads "$THREADS" flow/eco_anchors.tcl > "$OUT/logs/eco5_anchors.log" 2>&1 ||
    { tail -n 30 "$OUT/logs/eco5_anchors.log"; exit 1; }
  grep "^eco_anchors" "$OUT/logs/eco5_anchors.log"
fi
for file in "${resolved}_sizes.txt" "${resolved}_layers.txt"; do
  [ -f "$file" ] || { echo "eco5: no resolved list $file"; exit 1; }
done
export ECO_FLAT_SIZES=${resolved}_sizes.txt ECO_FLAT_LAYERS=${resolved}_layers.txt
# the .nets files of the round's routes so far (lists), and of its routes with held wires since
# its last repair (held), whose findings the check acts on; the repair's router itself holds every
# rule against every wire, and what the check finds after it, on nets that only it routed, is
# what the router reads differently from the database (eco4's 738 findings, which sign-off passed)
lists=""
for pass in $(seq 1 $((first - 1))); do
  lists=${lists:+$lists,}$OUT/eco5_${pass}_routed.def.nets
done
held=$lists
for pass in $(seq "$first" "$passes"); do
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
    if [ -z "$held" ]; then
      echo "eco5: pass $pass changed nothing and nothing was routed with held wires since the last repair; the round ends on $source"
      cp "$OUT/$source.odb" "$OUT/eco5.odb"
      exit 0
    fi
    "$openroad" -python -no_init -no_splash -exit flow/eco_route.py check "$OUT/$source.odb" "$held" \
      "$OUT/$name.check" > "$OUT/logs/${name}_check.log" 2>&1 ||
      { tail -n 30 "$OUT/logs/${name}_check.log"; exit 1; }
    grep "^eco_route" "$OUT/logs/${name}_check.log"
    if [ ! -s "$OUT/$name.check" ]; then
      echo "eco5: pass $pass changed nothing and the router's check finds nothing between the round's nets and others; the round ends on $source"
      cp "$OUT/$source.odb" "$OUT/eco5.odb"
      exit 0
    fi
    # The router can stop on a pin without access point (DRT-1231) of a net whose wires it kept:
    # that net is then released and routed too, in another try (at most ECO_REPAIR_TRIES, 4).
    : > "$OUT/$name.release"
    for try in $(seq 1 "${ECO_REPAIR_TRIES:-4}"); do
      if "$openroad" -python -no_init -no_splash -exit flow/eco_route.py repair "$OUT/$source.odb" \
           "$lists" "$OUT/$name.odb" "$THREADS" > "$OUT/logs/${name}_repair.log" 2>&1; then
        break
      fi
      pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$OUT/logs/${name}_repair.log" | head -n 1)
      if [ -z "$pin" ] || [ "$try" -eq "${ECO_REPAIR_TRIES:-4}" ]; then
        tail -n 30 "$OUT/logs/${name}_repair.log"
        exit 1
      fi
      echo "eco5: the router's repair stopped on $pin without access point; its net is released"
      cp "$OUT/logs/${name}_repair.log" "$OUT/logs/${name}_repair_$try.log"
      echo "$pin" >> "$OUT/$name.release"
    done
    grep "^eco_route" "$OUT/logs/${name}_repair.log"
    if [ ! -s "$OUT/${name}_routed.def.nets" ]; then
      echo "eco5: the router's repair changed no wire, and the check's findings stay"
      exit 1
    fi
    lists=${lists:+$lists,}$OUT/${name}_routed.def.nets
    held=""
    source=$name
    continue
  fi
  "$openroad" -python -no_init -no_splash -exit flow/eco_route.py route "$OUT/${name}_edit.def" \
    "$OUT/${name}_routed.def" "$OUT/$name.changed" "$THREADS" > "$OUT/logs/${name}_route.log" 2>&1 ||
    { tail -n 30 "$OUT/logs/${name}_route.log"; exit 1; }
  grep "^eco_route" "$OUT/logs/${name}_route.log"
  "$openroad" -python -no_init -no_splash -exit flow/eco_route.py splice "$OUT/${name}_edit.odb" \
    "$OUT/${name}_routed.def" "$OUT/$name.changed" "$OUT/$name.odb" > "$OUT/logs/${name}_splice.log" 2>&1 ||
    { tail -n 30 "$OUT/logs/${name}_splice.log"; exit 1; }
  grep "^eco_route" "$OUT/logs/${name}_splice.log"
  lists=${lists:+$lists,}$OUT/${name}_routed.def.nets
  held=${held:+$held,}$OUT/${name}_routed.def.nets
  source=$name
done
echo "eco5: pass $passes still changed nets, and no pass judged their routes"
exit 1
