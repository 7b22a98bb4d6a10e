#!/usr/bin/env bash
# Rounds of routing for a change: route the changed connections, splice the
# wires back and check them; a round whose wires break the checker's rules
# leaves blockages for the next.
# Usage: flow/change_route.sh CHANGE_BUILD ROUNDS HELD_LAYERS...
set -euo pipefail
build=$1
rounds=$2
shift 2
held=("$@")
change=$build/change
rm -f "$change/blocks.txt"

for round in $(seq 1 "$rounds"); do
  echo "backend: eco_route, round $round"
  rm -f "$change/routed.def"
  if ! PDAF_CHANGE_DIR=$change timeout "$BACKEND_TIMEOUT" /usr/bin/time -f "eco_route: %e s, %M kB" \
      "$OPENROAD_EXE" -threads "$BACKEND_THREADS" -no_init -no_splash -exit "$BACKEND_DIR/eco_route.tcl" \
      > "$build/logs/eco_route_$round.log" 2>&1; then
    tail -n 40 "$build/logs/eco_route_$round.log"
    exit 1
  fi
  tail -n 1 "$build/logs/eco_route_$round.log"

  if ! python3 "$FLOW_ROOT/scripts/eco_wires.py" splice --routed-def "$change/routed.def" \
      --scratch-def "$change/scratch.def" --lef "$TECH_LEF" --connections "$change/connections.tsv" \
      --pruned-dir "$change" --held "${held[@]}" --out "$change/wires.txt" > "$build/logs/eco_splice_$round.log" 2>&1; then
    cat "$build/logs/eco_splice_$round.log"
    exit 1
  fi
  cat "$build/logs/eco_splice_$round.log"

  echo "backend: eco_wires, round $round"
  set +e
  PDAF_CHANGE_ROUND=$round timeout "$BACKEND_TIMEOUT" /usr/bin/time -f "eco_wires: %e s, %M kB" \
    "$OPENROAD_EXE" -threads "$BACKEND_THREADS" -no_init -no_splash -exit "$BACKEND_DIR/eco_wires.tcl" \
    > "$build/logs/eco_wires_$round.log" 2>&1
  status=$?
  set -e
  grep "^eco wires" "$build/logs/eco_wires_$round.log" || true
  if [ $status -eq 0 ]; then
    exit 0
  fi
  if [ $status -ne 3 ]; then
    tail -n 40 "$build/logs/eco_wires_$round.log"
    exit 1
  fi
done
echo "eco wires: FAIL the change's wires still break the checker's rules after $rounds rounds"
exit 1
