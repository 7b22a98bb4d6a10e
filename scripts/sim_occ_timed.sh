#!/usr/bin/env bash
# OCC pulse simulation (Icarus) with the SDF of the final database on sign-off's
# extraction, slow and fast corners
# Usage: scripts/sim_occ_timed.sh DB_DIR SPEF_DIR
#   DB_DIR with 6_final.odb and 6_final.v, SPEF_DIR sign-off's parasitics folder
#   with one slow_*.spef and one fast_*.spef (build/signoff/parasitics)
# OCC_TIMED_OUT, OCC_PHASES, OCC_TIMED_THREADS and OCC_TIMED_DEFINES (iverilog -D options) may be set.
# The clock figures come from scripts/clock_figures.py; OCC_TIMED_DEFINES comes after them.
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: scripts/sim_occ_timed.sh DB_DIR SPEF_DIR" >&2
  exit 2
fi
db_dir=$1
spef_dir=$2
out=${OCC_TIMED_OUT:-build/sim-own/occ-timed}
phases=${OCC_PHASES:-48}
threads=${OCC_TIMED_THREADS:-4}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v")

fail() {
  echo "OCC TIMED FAIL: $*"
  exit 1
}

for file in "$db_dir/6_final.odb" "$db_dir/6_final.v" \
    tests/occ_timed_tb.sv scripts/occ_sdf.py scripts/occ_sdf_write.tcl scripts/occ_netlist_prep.py scripts/clock_figures.py \
    flow/stage.tcl constraints/pdaf_top.sdc "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "${macros[@]}"; do
  [ -f "$file" ] || fail "no $file"
done
for tool in openroad iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
[ "$threads" -le 4 ] || fail "at most 4 threads"

# clock periods and setup uncertainties from design.json and the SDC
figures=$(python3 scripts/clock_figures.py) || fail "no clock figures"
read -ra clock_defines <<< "$figures"

# Sign-off names each SPEF after its corner's Liberty, slow_1p08V_125C.spef and the like.
[ -d "$spef_dir" ] || fail "no parasitics folder $spef_dir"
spef_dir=$(cd "$spef_dir" && pwd)
declare -A spefs=()
for corner in slow fast; do
  found=("$spef_dir/${corner}_"*.spef)
  [ ${#found[@]} -eq 1 ] && [ -f "${found[0]}" ] || fail "no single ${corner}_*.spef in $spef_dir"
  spefs[$corner]=${found[0]}
done
rm -rf "$out"
mkdir -p "$out"
db_dir=$(cd "$db_dir" && pwd)
echo "database $db_dir/6_final.odb"
echo "parasitics ${spefs[slow]} (slow), ${spefs[fast]} (fast), sign-off's extraction, not scaled"
echo "clock figures: $figures"

# probes and plain instance names, without the clock-to-Q delay that occ_sdf.py adds later
mkdir -p "$out/prepared"
python3 scripts/occ_netlist_prep.py "$db_dir/6_final.v" "$out/prepared" --clock-to-q 0 || fail "no probes"

status=0
for corner in slow fast; do
  work=$out/$corner
  mkdir -p "$work"
  start=$(date +%s)

  # SDF
  if ! env PDAF_SDC=constraints/pdaf_top.sdc PLATFORM_DIR="$FLOW_HOME/platforms/ihp-sg13g2" \
      SRAM_DIR="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram" PDAF_IN_DB="$db_dir/6_final.odb" \
      PDAF_SPEF="${spefs[$corner]}" PDAF_CORNER=$corner PDAF_SDF="$work/6_final_$corner.sdf" \
      timeout 1800 openroad -threads "$threads" -no_init -no_splash -exit scripts/occ_sdf_write.tcl \
      > "$work/sdf_write.log" 2>&1; then
    tail -n 20 "$work/sdf_write.log"
    fail "$corner: SDF not written, see $work/sdf_write.log"
  fi
  if grep -E "^\[ERROR|^Error" "$work/sdf_write.log"; then
    fail "$corner: OpenROAD error, see $work/sdf_write.log"
  fi
  [ -s "$work/6_final_$corner.sdf" ] || fail "$corner: empty SDF"
  grep -q "^Found 0 partially unannotated drivers" "$work/sdf_write.log" || fail "$corner: partly extracted nets"
  grep -q "^loaded drivers without parasitics: 0$" "$work/sdf_write.log" || fail "$corner: loaded drivers without parasitics"
  awk '/^Found [0-9]+ unannotated drivers/ {list = 1; next} /^Found/ {list = 0} list' "$work/sdf_write.log" \
    > "$work/unannotated.txt"

  # cut and reduced SDF, simulation netlist and cell models
  value=max
  [ "$corner" = fast ] && value=min
  python3 scripts/occ_sdf.py "$db_dir/6_final.v" "$out/prepared" "$work/6_final_$corner.sdf" "$work" \
    --value $value --unannotated "$work/unannotated.txt" --cells "$cells/sg13g2_stdcell.v" --macros "${macros[@]}" | tee "$work/occ_sdf.log"
  [ "${PIPESTATUS[0]}" -eq 0 ] || fail "$corner: SDF not reduced"
  cp "$out/prepared/probes.svh" "$work/"

  # The kept edge-sensitive specify paths give one harmless "sorry" line each.
  if ! timeout 900 iverilog -g2012 -gspecify "${clock_defines[@]}" ${OCC_TIMED_DEFINES:-} -I "$work" -s occ_timed_tb -o "$work/occ_timed_tb.vvp" \
      tests/occ_timed_tb.sv "$work/netlist.v" "$work/cells_timed.v" "$work/cells_zero.v" "$cells/sg13g2_udp.v" \
      "${macros[@]/#*\//$work/}" > "$work/compile.log" 2>&1; then
    grep -v "ifnone with an edge-sensitive path\|Timing checks are not supported" "$work/compile.log" | head -40
    fail "$corner: compile error, see $work/compile.log"
  fi

  run=0
  timeout 900 vvp -n "$work/occ_timed_tb.vvp" "+sdf=$work/occ.sdf" "+corner=$corner" "+phases=$phases" \
    > "$work/sim.log" 2>&1 || run=$?
  [ "$run" -ne 124 ] || fail "$corner: simulation timed out after 900 s"
  if grep -E "^SDF (ERROR|WARNING)" "$work/sim.log" | head -20 | grep .; then
    fail "$corner: Icarus did not take every SDF entry, see $work/sim.log"
  fi
  grep -E "^(VIOLATION|FIGURE)" "$work/sim.log" | head -60 || true
  summary=$(grep -E "^OCC TIMED (PASS|FAIL)" "$work/sim.log" | tail -1 || true)
  [ -n "$summary" ] || fail "$corner: no summary line (vvp exit $run), see $work/sim.log"
  echo "$summary"
  echo "$corner: $(($(date +%s) - start)) s"
  if [ "$run" -ne 0 ] || [[ $summary != "OCC TIMED PASS"* ]]; then
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "OCC TIMED FAIL: see $out/*/sim.log"
  exit 1
fi
echo "OCC TIMED PASS: slow and fast"
