#!/usr/bin/env bash
# Slack of the changed paths before and after a change, every mode and corner
# Usage: scripts/change_timing.sh BASE_DB BASE_SPEF_PREFIX CHANGE_DB CHANGE_SPEF_PREFIX PINS_FILE NETS REPORT
# PINS_FILE holds the changed paths' end pins, a pattern a line; NETS matches
# the nets that only the change has.
set -euo pipefail
cd "$(dirname "$0")/.."
if [ $# -ne 7 ]; then
  echo "usage: scripts/change_timing.sh BASE_DB BASE_SPEF_PREFIX CHANGE_DB CHANGE_SPEF_PREFIX PINS_FILE NETS REPORT" >&2
  exit 2
fi
declare -A databases=([before]=$1 [after]=$3)
declare -A prefixes=([before]=$2 [after]=$4)
pins_file=$5
change_pattern=$6
report=$7
modes="func shift capture"
corners="slow fast"
hold_margin=${PDAF_HOLD_MARGIN:-0.05}

# inputs
if [ ! -s "$pins_file" ]; then
  echo "change timing: no changed pins in $pins_file" >&2
  exit 1
fi
for label in before after; do
  if [ ! -f "${databases[$label]}" ]; then
    echo "change timing: no database ${databases[$label]} ($label)" >&2
    exit 1
  fi
  for corner in $corners; do
    if [ ! -f "${prefixes[$label]}$corner.spef" ]; then
      echo "change timing: no parasitics ${prefixes[$label]}$corner.spef ($label)" >&2
      exit 1
    fi
  done
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# sessions, four at a time
declare -A running=()
failed=()
finish_session() {
  local pid
  if ! wait -n -p pid; then
    failed+=("${running[$pid]}")
  fi
  unset "running[$pid]"
}

for label in before after; do
  change_nets=""
  if [ $label = after ]; then
    change_nets=$change_pattern
  fi
  for mode in $modes; do
    for corner in $corners; do
      while [ ${#running[@]} -ge 4 ]; do
        finish_session
      done
      PDAF_DB=${databases[$label]} PDAF_MODE=$mode PDAF_CORNER=$corner \
        PDAF_SPEF=${prefixes[$label]}$corner.spef PDAF_CHANGE_PINS=$pins_file PDAF_CHANGE_NETS=$change_nets \
        PDAF_TIMING_RESULT=$work/$label.$mode.$corner.txt \
        PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2} \
        SRAM_DIR=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram} \
        timeout 30m openroad -threads 2 -no_init -no_splash -exit scripts/change_timing.tcl \
        > $work/$label.$mode.$corner.log 2>&1 &
      running[$!]="$label $mode $corner"
    done
  done
done
while [ ${#running[@]} -gt 0 ]; do
  finish_session
done
if [ ${#failed[@]} -gt 0 ]; then
  for session in "${failed[@]}"; do
    echo "change timing: session $session failed"
    grep -h -i error "$work/${session// /.}.log" | head -5 || tail -5 "$work/${session// /.}.log"
  done >&2
  exit 1
fi

# The margin is checked on the unrounded slack. Hold below it at the fast corner gets a star.
figure() {
  local corner=$1 side=$2 slack=$3
  if [ "$slack" = n/a ]; then
    echo n/a
  elif [ $side = hold ] && [ $corner = fast ] && awk -v slack=$slack -v margin=$hold_margin 'BEGIN { exit !(slack < margin) }'; then
    printf "%+.3f*" $slack
  else
    printf "%+.3f" $slack
  fi
}

# table
columns=("changed setup" "changed hold" "change nets setup" "change nets hold" "design setup" "design hold")
format="%-8s  %-7s  %-6s  %13s  %12s  %17s  %16s  %12s  %11s\n"
rule=$(printf "$format" ======== ======= ====== ============= ============ \
  ================= ================ ============ ===========)
rows=()
bad=0
for label in before after; do
  for mode in $modes; do
    for corner in $corners; do
      result=$work/$label.$mode.$corner.txt
      figures=()
      if [ -f "$result" ]; then
        read -r -a figures < "$result" || true
      fi
      if [ ${#figures[@]} -ne 6 ]; then
        echo "change timing: $label $mode $corner wrote ${#figures[@]} figures, not 6" >&2
        bad=1
        continue
      fi
      readable=1
      for index in 0 1 2 3 4 5; do
        slack=${figures[$index]}
        if [[ $slack =~ ^[+-][0-9]+\.[0-9]+$ ]]; then
          continue
        fi
        if [ $label = before ] && [ $index -ge 2 ] && [ $index -le 3 ] && [ "$slack" = n/a ]; then
          continue
        fi
        echo "change timing: $label $mode $corner ${columns[$index]} is '$slack', not a slack" >&2
        readable=0
      done
      if [ $readable -eq 0 ]; then
        bad=1
        continue
      fi
      rows+=("$(printf "$format" $label $mode $corner \
        $(figure $corner setup ${figures[0]}) $(figure $corner hold ${figures[1]}) \
        $(figure $corner setup ${figures[2]}) $(figure $corner hold ${figures[3]}) \
        $(figure $corner setup ${figures[4]}) $(figure $corner hold ${figures[5]}))")
    done
  done
done
if [ $bad -ne 0 ]; then
  exit 1
fi

mkdir -p "$(dirname "$report")"
{
  echo "Slack of the changed paths before and after the change (ns)"
  echo
  echo "- before: ${databases[before]}, parasitics ${prefixes[before]}CORNER.spef"
  echo "- after: ${databases[after]}, parasitics ${prefixes[after]}CORNER.spef"
  echo "- changed: paths to the $(grep -c . "$pins_file") pin patterns of $pins_file"
  echo "- change nets: paths through any net named \`\`$change_pattern\`\`, which only the database after the change has"
  echo '- design: worst path of the whole design in that mode and corner'
  echo
  echo "$rule"
  printf "$format" database mode corner "${columns[@]}"
  echo "$rule"
  printf "%s\n" "${rows[@]}"
  echo "$rule"
  echo
  echo "A star marks hold below the ${hold_margin} ns margin at the fast corner."
} > "$report"
cat "$report"

# After the change: setup above zero everywhere, and hold at the fast corner
# at least the margin on the changed paths and the design
misses=()
for mode in $modes; do
  for corner in $corners; do
    read -r -a figures < "$work/after.$mode.$corner.txt"
    for index in 0 2 4; do
      if awk -v slack=${figures[$index]} 'BEGIN { exit !(slack <= 0) }'; then
        misses+=("$mode $corner ${columns[$index]} ${figures[$index]}")
      fi
    done
    for index in 1 3 5; do
      limit=0
      if [ $corner = fast ]; then
        limit=$hold_margin
      fi
      if awk -v slack=${figures[$index]} -v limit=$limit 'BEGIN { exit !(slack < limit) }'; then
        misses+=("$mode $corner ${columns[$index]} ${figures[$index]}")
      fi
    done
  done
done
if [ ${#misses[@]} -gt 0 ]; then
  printf "change timing: miss: %s\n" "${misses[@]}" >&2
  exit 1
fi
echo "change timing: every changed path and the design meet setup and the hold margin after the change"
