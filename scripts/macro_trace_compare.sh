#!/usr/bin/env bash
# Macro pin traces of every bench run, on a reference revision's RTL and on the working tree's
# Usage: scripts/macro_trace_compare.sh [REVISION [PATCH ...]]
#   default: release 2.0 (0a2c3ae) with tests/cases/trace/gain_write_late.patch, which
#   moves its gain-table write one cycle later as release 3.0 does
# A PATCH is applied to the reference RTL before the build. MACRO_TRACE_OUT sets the output folder.
# Release 3.0 against release 2.0: scripts/macro_trace_compare.sh 0a2c3ae tests/trace/gain_write_late.patch
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -eq 0 ]; then
  set -- 0a2c3ae tests/cases/trace/gain_write_late.patch
fi
revision=$1
patches=("${@:2}")
out=$(realpath -m "${MACRO_TRACE_OUT:-build/macro_trace}")
srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

fail() {
  echo "TRACE FAIL: $*"
  exit 1
}

for tool in verilator git python3 patch cmp sort timeout; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
for file in design.json tests/macro_trace.sv tests/activity/cells.sv "${models[@]}" "${patches[@]}"; do
  [ -f "$file" ] || fail "no $file"
done
git rev-parse --verify --quiet "$revision^{commit}" > /dev/null || fail "no revision $revision"

# bench, runs and clk_core period from the working tree's design.json
settings=$(python3 -c '
import json
design = json.load(open("design.json"))
core = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"]
print(design["bench"]["top"], ",".join(design["bench"]["files"]), core[0])') || fail "design.json has no bench or clk_core period"
read -r top bench period <<< "$settings"
runs_text=$(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') || fail "design.json lists no bench runs"
mapfile -t runs <<< "$runs_text"
[ -n "$runs_text" ] || fail "design.json lists no bench runs"
for file in ${bench//,/ }; do
  [ -f "$file" ] || fail "no $file"
done

rm -rf "$out"
mkdir -p "$out/reference/tree" "$out/current"

# reference RTL, with the file list of its own design.json
reference_text=$(git show "$revision:design.json" | python3 -c '
import json, sys
print("\n".join(json.load(sys.stdin)["files"]))') || fail "no RTL file list in $revision's design.json"
mapfile -t reference_files <<< "$reference_text"
for file in "${reference_files[@]}"; do
  mkdir -p "$out/reference/tree/$(dirname "$file")"
  git show "$revision:$file" > "$out/reference/tree/$file"
done
for file in "${patches[@]}"; do
  patch -s -f -N -p1 -d "$out/reference/tree" < "$file" || fail "$file does not apply to $revision"
done
current_text=$(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["files"]))') || fail "no RTL file list in design.json"
mapfile -t current_files <<< "$current_text"

echo "reference $revision${patches[*]:+ with ${patches[*]}}, current working tree"
echo "runs: ${runs[*]}, +period_ns=$period"

# Built as sign-off builds its bench, but at -O0, which compiles in about 2 minutes.
build() {
  local side=$1
  shift
  if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
      --cc --main --exe --build -j 4 --output-groups 4 --output-split-cfuncs 1000 \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --Mdir "$out/$side/obj" --prefix Vbench --top-module "$top" -o bench \
      -Itb "${models[@]}" tests/activity/cells.sv "$@" ${bench//,/ } tests/macro_trace.sv \
      > "$out/$side/compile.log" 2>&1; then
    grep -E "%Error" "$out/$side/compile.log" | head -20 || tail -20 "$out/$side/compile.log"
    fail "$side does not build, see $out/$side/compile.log"
  fi
}

build reference "${reference_files[@]/#/$out/reference/tree/}"
build current "${current_files[@]}"

run_name() {
  local name=${1#+test=}
  echo "${name//[^A-Za-z0-9_=]/_}"
}

# One run of one side. Its trace is the MACRO lines of its log, sorted by time and
# then by line: in test mode scan_clk clocks both domains at once, and the order of
# the lines of one time step then changes from build to build.
simulate() {
  local side=$1 plusargs=$2 name log status=0
  name=$(run_name "$plusargs")
  log="$out/$side/run.$name.log"
  timeout 900 "$out/$side/obj/bench" +verilator+seed+1 $plusargs "+period_ns=$period" > "$log" 2>&1 || status=$?
  grep "^MACRO " "$log" | LC_ALL=C sort -k2,2n > "$out/$side/trace.$name.txt" || true
  grep "^MACRO CONFLICT" "$log" > "$out/$side/conflict.$name.txt" || true
  echo "$status" > "$out/$side/status.$name"
}

# at most 4 runs at a time
jobs_running=0
for plusargs in "${runs[@]}"; do
  for side in reference current; do
    simulate "$side" "$plusargs" &
    jobs_running=$((jobs_running + 1))
    if [ "$jobs_running" -ge 4 ]; then
      wait -n
      jobs_running=$((jobs_running - 1))
    fi
  done
done
wait

# A run counts only if it reached $finish with BENCH PASS and printed a trace.
problems=0
differ=0
total=0
for plusargs in "${runs[@]}"; do
  name=$(run_name "$plusargs")
  for side in reference current; do
    log="$out/$side/run.$name.log"
    status=$(cat "$out/$side/status.$name")
    if [ "$status" -ne 0 ] || ! grep -q "Verilog \$finish" "$log"; then
      echo "$name: $side did not finish (exit $status), see $log"
      problems=$((problems + 1))
    elif ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log"; then
      echo "$name: $side did not pass the bench, see $log"
      problems=$((problems + 1))
    fi
    if [ -s "$out/$side/conflict.$name.txt" ]; then
      echo "$name: $side enabled a write and a read together: $(head -1 "$out/$side/conflict.$name.txt")"
      problems=$((problems + 1))
    fi
    if [ ! -s "$out/$side/trace.$name.txt" ]; then
      echo "$name: $side printed no trace"
      problems=$((problems + 1))
    fi
  done

  reference_trace=$out/reference/trace.$name.txt
  current_trace=$out/current/trace.$name.txt
  lines=$(wc -l < "$reference_trace")
  if cmp -s "$reference_trace" "$current_trace"; then
    echo "$name: identical, $lines lines"
    total=$((total + lines))
  else
    echo "$name: traces differ ($lines reference lines, $(wc -l < "$current_trace") current), first differences:"
    diff "$reference_trace" "$current_trace" | head -8 || true
    differ=$((differ + 1))
  fi
done

if [ "$problems" -gt 0 ] || [ "$differ" -gt 0 ]; then
  fail "$differ of ${#runs[@]} runs differ, $problems runs with problems"
fi
echo "TRACE PASS: ${#runs[@]} runs identical, $total lines"
