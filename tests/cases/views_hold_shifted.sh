#!/usr/bin/env bash
# Bad input for the views check: pix_valid's rising hold against clk_rd 10 % larger in the func slow model
set -euo pipefail

source_dir=${CASE_SOURCE:?views folder to copy}
target_dir=${CASE_TARGET:?folder for the doctored views}
model=pdaf_top_func_slow.lib
if [ "$(realpath -m "$source_dir")" = "$(realpath -m "$target_dir")" ]; then
  echo "views_hold_shifted: target is the source folder" >&2
  exit 1
fi

# links to every view, the one model copied
mkdir -p "$target_dir"
for file in "$source_dir"/*; do
  ln -sfn "$(realpath "$file")" "$target_dir/$(basename "$file")"
done
rm -f "$target_dir/$model"

awk '
  /^ *pin\("pix_valid"\)/ { in_pin = 1 }
  in_pin && /timing_type : hold_rising;/ { in_hold = 1 }
  in_hold && /rise_constraint/ { in_rise = 1 }
  in_rise && match($0, /values\("[-0-9.]+"\)/) {
    value = substr($0, RSTART + 8, RLENGTH - 10)
    sub(/values\("[-0-9.]+"\)/, sprintf("values(\"%.5f\")", value * 1.1))
    printf "pix_valid hold_rising rise_constraint %s -> %.5f\n", value, value * 1.1 > "/dev/stderr"
    in_pin = in_hold = in_rise = 0
    changed++
  }
  { print }
  END { exit changed == 1 ? 0 : 1 }
' "$source_dir/$model" > "$target_dir/$model"
