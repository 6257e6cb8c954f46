#!/usr/bin/env bash
# Faulty views for views-check

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
views=${VIEWS_DIR:-$root/build/views/a}
results=${VIEWS_RESULTS:-$root/build/flow/main/results/asap7/bodkin_dec/base}
faults=$(dirname "$views")/faults
passed=0
failed=0

if [[ ! -s $views/MANIFEST ]]; then
  echo "test_views_check: no views in $views, run make views first"
  exit 1
fi

# Link the good views into a fresh folder for one case
prepare() {
  local folder=$faults/$1
  rm -rf "$folder"
  mkdir -p "$folder"
  for view in "$views"/bodkin_dec* "$views"/MANIFEST; do
    ln -s "$view" "$folder/$(basename "$view")"
  done
  mkdir -p "$folder/work"
  for figures in "$views"/work/mode_*.txt; do
    ln -s "$figures" "$folder/work/$(basename "$figures")"
  done
  echo "$folder"
}

# Run views-check on a case and expect it to fail with the given message
expect_failure() {
  local name=$1 message=$2 folder=$faults/$1
  echo "=== $name"
  make --no-print-directory -f "$root/flow/views.mk" views-check VIEWS_DIR="$folder" VIEWS_RESULTS="$results" \
    > "$folder.log" 2>&1
  local status=$?
  if [[ $status -ne 0 ]] && grep -q -- "$message" "$folder.log"; then
    echo "=== $name: PASS, views-check failed with: $(grep -m1 -- "$message" "$folder.log")"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL, views-check exited with $status and no line '$message', see $folder.log"
    failed=$((failed + 1))
  fi
}

# Cut the slow timing model in half
folder=$(prepare truncated_liberty)
rm "$folder/bodkin_dec_ss.lib"
head -c $(($(stat -c %s "$views/bodkin_dec_ss.lib") / 2)) "$views/bodkin_dec_ss.lib" > "$folder/bodkin_dec_ss.lib"
expect_failure truncated_liberty "FAIL read: abstract or timing model at slow"

# Leave out the stream
folder=$(prepare missing_gds)
rm "$folder/bodkin_dec.gds"
expect_failure missing_gds "FAIL files: bodkin_dec.gds is missing"

# Obstruct the first reserved M7 track
folder=$(prepare reserved_track)
rm "$folder/bodkin_dec.lef"
sed '/^    LAYER M7 ;$/a\     RECT  0.000 0.000 0.032 184.410 ;' "$views/bodkin_dec.lef" > "$folder/bodkin_dec.lef"
expect_failure reserved_track "FAIL obstruction M7 reserve"

# Deliver the slow model as the fast one
folder=$(prepare slow_as_fast)
rm "$folder/bodkin_dec_ff.lib"
sed 's/^library (bodkin_dec_ss)/library (bodkin_dec_ff)/' "$views/bodkin_dec_ss.lib" > "$folder/bodkin_dec_ff.lib"
expect_failure slow_as_fast "FAIL corner order arc_clk_pf_valid_max"

# Drop the first net from the slow parasitics
folder=$(prepare missing_net)
rm "$folder/bodkin_dec_ss.spef"
awk '/^\*D_NET/ && !dropped {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; dropped = 1}' \
  "$views/bodkin_dec_ss.spef" > "$folder/bodkin_dec_ss.spef"
expect_failure missing_net "FAIL read: parasitics at slow"

# Name a cell that the design lacks in the functional constraints
folder=$(prepare unknown_cell)
rm "$folder/bodkin_dec_func.sdc"
{ cat "$views/bodkin_dec_func.sdc"; echo "set_false_path -to [get_cells no_such_cell]"; } > "$folder/bodkin_dec_func.sdc"
expect_failure unknown_cell "FAIL read sdc func"

echo "test_views_check: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
