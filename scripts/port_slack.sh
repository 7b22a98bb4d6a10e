#!/usr/bin/env bash
# Port slack table of a database in func and capture at every corner
# Usage: scripts/port_slack.sh DATABASE SPEF_PREFIX REPORT [SDC]
set -euo pipefail
cd "$(dirname "$0")/.."
database=$1
prefix=$2
report=$3
sdc=${4:-constraints/pdaf_top.sdc}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

pids=()
for mode in func capture; do
  for corner in slow typ fast; do
    spef=$(ls ${prefix}${corner}*.spef | head -1)
    PDAF_SDC=$sdc PDAF_DB=$database PDAF_MODE=$mode PDAF_CORNER=$corner PDAF_SPEF=$spef \
      PDAF_PORT_REPORT=$work/$mode.$corner.rpt \
      PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2} \
      SRAM_DIR=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram} \
      timeout 30m openroad -threads 2 -no_init -no_splash -exit scripts/port_slack.tcl \
      > $work/$mode.$corner.log 2>&1 &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
  grep -h -i error $work/*.log | head
  echo "port slack: a session failed"
  exit 1
fi
{
  echo "port slack of $database, SDC $sdc, parasitics ${prefix}CORNER (ns)"
  sed -n 2p $work/func.slow.rpt
  for mode in func capture; do
    for corner in slow typ fast; do
      tail -n +3 $work/$mode.$corner.rpt
    done
  done
} > "$report"
cat "$report"
