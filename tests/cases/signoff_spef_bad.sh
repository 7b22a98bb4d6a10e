#!/usr/bin/env bash
# Bad sign-off parasitics folder for the clock report, the reset clear arcs and
# the timed OCC simulation
#   CASE_FAULT=missing    the corner's SPEF left out
#   CASE_FAULT=truncated  the corner's SPEF cut after the net that ends nearest
#                         its middle, which the reader takes without an error
set -euo pipefail

source_dir=${CASE_SOURCE:?sign-off parasitics folder to copy}
target_dir=${CASE_TARGET:?folder for the doctored parasitics}
fault=${CASE_FAULT:?missing or truncated}
corner=${CASE_CORNER:-fast}
if [ "$(realpath -m "$source_dir")" = "$(realpath -m "$target_dir")" ]; then
  echo "signoff_spef_bad: target is the source folder" >&2
  exit 1
fi
spef=$(ls "$source_dir/${corner}_"*.spef)

# links to every SPEF, the doctored one left out
mkdir -p "$target_dir"
rm -f "$target_dir"/*.spef
for file in "$source_dir"/*.spef; do
  [ "$file" = "$spef" ] || ln -sfn "$(realpath "$file")" "$target_dir/$(basename "$file")"
done

case $fault in
  missing)
    echo "signoff_spef_bad: $(basename "$spef") left out" >&2
    ;;
  truncated)
    lines=$(wc -l < "$spef")
    cut=$(awk -v half=$((lines / 2)) '/^\*END/ { last = NR } NR >= half && last { print last; exit }' "$spef")
    head -n "$cut" "$spef" > "$target_dir/$(basename "$spef")"
    echo "signoff_spef_bad: $(basename "$spef") cut after line $cut of $lines, the end of a net" >&2
    ;;
  *)
    echo "signoff_spef_bad: unknown fault $fault" >&2
    exit 1
    ;;
esac
