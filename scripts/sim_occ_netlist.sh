#!/usr/bin/env bash
# OCC pulse simulation (Icarus) at the clock pins of a final netlist
# Usage: scripts/sim_occ_netlist.sh [NETLIST]   (default build/flow/6_final.v)
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/6_final.v}
out=${OCC_NETLIST_OUT:-build/sim-own/occ-netlist}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v")

fail() {
  echo "OCC NETLIST FAIL: $*"
  exit 1
}

for file in "$netlist" tests/occ_netlist_tb.sv tests/occ_tb.sv scripts/occ_netlist_prep.py scripts/clock_figures.py "${models[@]}"; do
  [ -f "$file" ] || fail "no $file"
done

# clock periods and setup uncertainties from design.json and the SDC
figures=$(python3 scripts/clock_figures.py) || fail "no clock figures"
read -ra clock_defines <<< "$figures"

rm -rf "$out"
mkdir -p "$out"
echo "netlist $netlist"
echo "clock figures: $figures"

# Zero delay, with 0.1 ns from clock to Q at every flop. Icarus 13 stops early in
# the SDF that OpenSTA writes for this block (min::max triples, COND forms and
# escaped dots in instance names), and the part it annotated ran the
# simulation over a hundred times slower, so we do not annotate.
echo "delays: zero delay in every cell, 0.1 ns clock to Q, no SDF"
python3 scripts/occ_netlist_prep.py "$netlist" "$out" || fail "no simulation netlist"

# The cell library's edge-sensitive specify paths give one harmless "sorry" line each.
if ! timeout 900 iverilog -g2012 "${clock_defines[@]}" -I "$out" -s occ_netlist_tb -o "$out/occ_netlist_tb.vvp" \
    tests/occ_netlist_tb.sv tests/occ_tb.sv "$out/netlist.v" "${models[@]}" > "$out/compile.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$out/compile.log" | head -40
  fail "compile error, see $out/compile.log"
fi

status=0
timeout 5400 vvp -n "$out/occ_netlist_tb.vvp" "+phases=${OCC_PHASES:-48}" > "$out/sim.log" 2>&1 || status=$?
grep -E "^(VIOLATION|FIGURE)" "$out/sim.log" | head -60 || true

summary=$(grep -E "^OCC NETLIST (PASS|FAIL)" "$out/sim.log" | tail -1 || true)
[ -n "$summary" ] || fail "no summary line (vvp exit $status), see $out/sim.log"
echo "$summary"
[ "$status" -eq 0 ] && [[ $summary == "OCC NETLIST PASS"* ]]
