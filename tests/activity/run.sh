#!/usr/bin/env bash
# RTL activity probe on the bench's workload run
# Usage: tests/activity/run.sh [OUT_DIR]   (writes OUT_DIR/activity.txt)
set -euo pipefail
cd "$(dirname "$0")/../.."
here=tests/activity

out=$(realpath -m "${1:-/var/cache/pdaf-h1/activity}")
mkdir -p "$out"
srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# design and bench as design.json lists them
read -r top rtl bench period < <(python3 -c '
import json
design = json.load(open("design.json"))
core = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"]
print(design["bench"]["top"], ",".join(design["files"]), ",".join(design["bench"]["files"]), core[0])')
models=("$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || { echo "ACTIVITY FAIL: no SRAM model $model"; exit 1; }
done

# Compile as sign-off builds its bench, at most 4 jobs, but at -O0: the bench's
# main process is one coroutine of some 180,000 lines, which takes 12 minutes at
# -O1 and under 2 at -O0, and the run takes 3 s instead of 0.5.
rm -rf "$out/obj" "$out/activity.txt"

# ACTIVITY_BINDS_SED edits the binds for another revision of the RTL
binds=$here/binds.sv
if [ -n "${ACTIVITY_BINDS_SED:-}" ]; then
  binds=$out/binds.sv
  sed -f "$ACTIVITY_BINDS_SED" $here/binds.sv > "$binds"
fi

if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    --cc --main --exe --build -j 4 --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --Mdir "$out/obj" --prefix Vbench --top-module "$top" -o bench \
    -Irtl -Itb "${models[@]}" $here/cells.sv ${rtl//,/ } ${bench//,/ } $here/probe.sv $binds \
    > "$out/compile.log" 2>&1; then
  grep -E "%Error" "$out/compile.log" | head -20 || tail -20 "$out/compile.log"
  echo "ACTIVITY FAIL: compile error, see $out/compile.log"
  exit 1
fi

# run
status=0
"$out/obj/bench" +verilator+seed+1 +test=workload "+period_ns=$period" > "$out/run.log" 2>&1 || status=$?
grep -E "^ACTIVITY " "$out/run.log" | grep -v "^ACTIVITY ERROR" > "$out/activity.part" || true
lines=$(wc -l < "$out/activity.part")

if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$out/run.log" || grep -q "^BENCH FAIL" "$out/run.log"; then
  grep -E "^BENCH" "$out/run.log" | head -20 || true
  echo "ACTIVITY FAIL: the workload run did not pass (exit $status), see $out/run.log"
  exit 1
fi
if grep -q "^ACTIVITY ERROR" "$out/run.log"; then
  grep "^ACTIVITY ERROR" "$out/run.log" | head -20
  echo "ACTIVITY FAIL: items without clock cycles, see $out/run.log"
  exit 1
fi
if [ "$lines" -eq 0 ]; then
  echo "ACTIVITY FAIL: no ACTIVITY lines, see $out/run.log"
  exit 1
fi
mv "$out/activity.part" "$out/activity.txt"
echo "ACTIVITY PASS: $lines items in $out/activity.txt"
