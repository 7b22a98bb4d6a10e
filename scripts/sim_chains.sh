#!/usr/bin/env bash
# Scan shift through every chain of a stitched database's netlist (Icarus)
# Usage: scripts/sim_chains.sh [DATABASE [CHAIN_REPORT]]   (default build/flow/7_detail_place.odb and its reports/scan_chains.rpt)
set -euo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/flow/7_detail_place.odb}
report=${2:-$(dirname "$database")/reports/scan_chains.rpt}
out=build/sim-chains/$(basename "$(dirname "$database")")-$(basename "$database" .odb)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v")

fail() {
  echo "CHAINS FAIL: $*"
  exit 1
}

for file in "$database" "$report" tests/chain_tb.sv scripts/chain_netlist.tcl scripts/clock_figures.py "${models[@]}"; do
  [ -f "$file" ] || fail "no $file"
done

# clock periods and setup uncertainties from design.json and the SDC
figures=$(python3 scripts/clock_figures.py) || fail "no clock figures"
read -ra clock_defines <<< "$figures"

rm -rf "$out"
mkdir -p "$out"
echo "database $database"
echo "clock figures: $figures"

# netlist
if ! CHAIN_DB=$database CHAIN_OUT=$out timeout 600 openroad -threads 2 -no_init -no_splash -exit \
    scripts/chain_netlist.tcl > "$out/netlist.log" 2>&1; then
  tail -n 20 "$out/netlist.log"
  fail "no netlist, see $out/netlist.log"
fi
grep "^netlist:" "$out/netlist.log"
scan_flops=$(sed -n 's/^netlist: \([0-9]*\) scan flops$/\1/p' "$out/netlist.log")
[ -n "$scan_flops" ] && [ -s "$out/netlist_delayed.v" ] || fail "no netlist, see $out/netlist.log"

# expected lengths from the chain report
plusargs=()
chains=0
total=0
while read -r index domain length; do
  [ "$index" = "$chains" ] && [[ $length =~ ^[0-9]+$ ]] || fail "unreadable chain line $chains in $report"
  plusargs+=("+length$index=$length" "+domain$index=$domain")
  total=$((total + length))
  chains=$((chains + 1))
done < <(awk '$1 == "chain" { print $2, $3, $4 }' "$report")
[ "$chains" -eq 8 ] || fail "$report lists $chains chains, 8 expected"
[ "$total" -eq "$scan_flops" ] || fail "$report chains $total flops, the netlist holds $scan_flops scan flops"

# The cell library's edge-sensitive specify paths give one harmless "sorry" line each.
if ! timeout 600 iverilog -g2012 -DFUNCTIONAL "${clock_defines[@]}" -s chain_tb -o "$out/chain_tb.vvp" tests/chain_tb.sv \
    "$out/netlist_delayed.v" "${models[@]}" > "$out/compile.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$out/compile.log" | head -40
  fail "compile error, see $out/compile.log"
fi

status=0
timeout 900 vvp -n "$out/chain_tb.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1 || status=$?
grep -E "^(chain|FAIL) " "$out/sim.log" || true

summary=$(grep -E "^CHAINS (PASS|FAIL)" "$out/sim.log" | tail -1 || true)
[ -n "$summary" ] || fail "no summary line (vvp exit $status), see $out/sim.log"
echo "$summary"
[ "$status" -eq 0 ] && [[ $summary == "CHAINS PASS"* ]]
