#!/usr/bin/env bash
# Cell count of the synthesized block against ELIM_ROWS
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/synth/sweep}
mkdir -p "$out"
current=$(grep -o "parameter int ELIM_ROWS = [0-9]*" "$root/rtl/bodkin_dec.sv" | grep -o "[0-9]*$")

# Synthesize a copy of the top for each setting
for rows in 32 36 40 44 48 52; do
  echo "sweep: synthesizing at ELIM_ROWS = $rows"
  sed "s/parameter int ELIM_ROWS = $current/parameter int ELIM_ROWS = $rows/" "$root/rtl/bodkin_dec.sv" > "$out/bodkin_dec_$rows.sv"
  grep -q "ELIM_ROWS = $rows" "$out/bodkin_dec_$rows.sv"
  SYNTH_THREADS=${SYNTH_THREADS:-8} gatesyn "$root/tools/synth.tcl" "$out/rows$rows" "$out/bodkin_dec_$rows.sv" > "$out/rows$rows.log" 2>&1
done

# Count cells, leaving out buffers and ties for the logic figure
printf "%-5s %8s %8s %8s %10s\n" rows cells logic flops area_um2
for rows in 32 36 40 44 48 52; do
  cells="$out/rows$rows/cells.txt"
  total=$(awk 'NR==5{print $1}' "$cells")
  area=$(awk 'NR==5{print $2}' "$cells")
  buffers=$(awk '$3 ~ /^(BUF|HB|TIE)/ {s+=$1} END{print s+0}' "$cells")
  flops=$(grep "^registers" "$out/rows$rows.log" | awk '{print $2}')
  printf "%-5s %8s %8s %8s %10s\n" "$rows" "$total" $((total - buffers)) "$flops" "$area"
done
