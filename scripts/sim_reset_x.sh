#!/usr/bin/env bash
# Four-state reset simulation (Icarus) of the whole pdaf_top RTL
# Usage: scripts/sim_reset_x.sh [REPLACEMENT.sv ...]   (a file replaces the RTL file of the same name)
set -euo pipefail
cd "$(dirname "$0")/.."

out=${RESET_X_OUT:-build/sim-own/reset_x}
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for replacement in "$@"; do
  rtl=${rtl//rtl\/$(basename "$replacement")/$replacement}
done

# clock periods and setup uncertainties from design.json and the SDC
if ! figures=$(python3 scripts/clock_figures.py); then
  echo "RESET FAIL: no clock figures"
  exit 1
fi
read -ra clock_defines <<< "$figures"
echo "clock figures: $figures"

# The cell library's edge-sensitive specify paths give one harmless "sorry" line each.
if ! iverilog -g2012 -DFUNCTIONAL "${clock_defines[@]}" -s reset_x_tb -o "$out/reset_x_tb.vvp" tests/reset_x_tb.sv $rtl \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" > "$out/compile.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$out/compile.log" | head -40
  echo "RESET FAIL: compile error, see $out/compile.log"
  exit 1
fi

status=0
timeout 900 vvp -n "$out/reset_x_tb.vvp" > "$out/sim.log" 2>&1 || status=$?
grep -E "^(VIOLATION|FIGURE)" "$out/sim.log" | head -40 || true

summary=$(grep -E "^RESET (PASS|FAIL)" "$out/sim.log" | tail -1 || true)
if [ -z "$summary" ]; then
  echo "RESET FAIL: no summary line (vvp exit $status), see $out/sim.log"
  exit 1
fi
echo "$summary"
[ "$status" -eq 0 ] && [[ $summary == "RESET PASS"* ]]
