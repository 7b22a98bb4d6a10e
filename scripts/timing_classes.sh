#!/usr/bin/env bash
# Near-critical paths of a routed database in every mode, setup at the slow
# corner and hold at the fast one, grouped by class
# Usage: scripts/timing_classes.sh DATABASE SPEF_DIR OUT_DIR [SETUP_BOUND [HOLD_BOUND]]
#   SPEF_DIR holds one slow_*.spef and one fast_*.spef (sign-off's parasitics folder)
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
  echo "usage: scripts/timing_classes.sh DATABASE SPEF_DIR OUT_DIR [SETUP_BOUND [HOLD_BOUND]]" >&2
  exit 2
fi
database=$1
spef_dir=$2
out=$3
setup_bound=${4:-0.0}
hold_bound=${5:-0.05}
mkdir -p "$out"

pids=()
for corner in slow fast; do
  found=("$spef_dir/${corner}_"*.spef)
  if [ ${#found[@]} -ne 1 ] || [ ! -f "${found[0]}" ]; then
    echo "timing classes: no single ${corner}_*.spef in $spef_dir"
    exit 1
  fi
  bound=$setup_bound
  [ "$corner" = fast ] && bound=$hold_bound
  for mode in func shift capture; do
    PDAF_SDC=constraints/pdaf_top.sdc PDAF_DB=$database PDAF_MODE=$mode PDAF_CORNER=$corner \
      PDAF_SPEF=${found[0]} PDAF_SLACK_BOUND=$bound PDAF_CLASS_REPORT=$out/$mode.$corner.rpt \
      PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2} \
      SRAM_DIR=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram} \
      timeout 30m openroad -threads 2 -no_init -no_splash -exit scripts/timing_classes.tcl \
      > "$out/$mode.$corner.log" 2>&1 &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
grep -h "^timing classes:" "$out"/*.log || true
if [ $status -ne 0 ] || grep -l "^\[ERROR\|^Error" "$out"/*.log; then
  echo "timing classes: a session failed"
  exit 1
fi
python3 scripts/timing_classes.py "$out"/*.rpt --out "$out/classes.rst"
