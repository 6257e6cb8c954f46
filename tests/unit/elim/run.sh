#!/usr/bin/env bash
# Elimination array unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${SEED:-1}
sizes=${*:-48}

sources=(
  "$root/tb/cells/asap7_cells.sv"
  "$root/rtl/bodkin_clock_gate.sv"
  "$root/rtl/bodkin_elim_row.sv"
  "$root/rtl/bodkin_elim_pivot.sv"
  "$root/rtl/bodkin_elim.sv"
  "$root/tests/unit/elim/tb_elim.sv"
)

for rows in $sizes; do
  out="$root/build/elim/unit_$rows"
  rm -rf "$out"
  mkdir -p "$out"

  # Build the testbench
  echo "elim unit: building with ELIM_ROWS=$rows"
  verilator --binary --timing --assert --timescale 1ns/1ps \
    -Wno-DECLFILENAME -Wno-fatal --unroll-count 8 --top-module tb_elim -GELIM_ROWS="$rows" \
    --build-jobs 4 --threads 1 --Mdir "$out" -o tb_elim "${sources[@]}" > "$out/build.log" 2>&1 \
    || { tail -40 "$out/build.log"; echo "elim unit: build failed"; exit 1; }

  # Run it, the testbench exits non-zero on any failure
  echo "elim unit: running with ELIM_ROWS=$rows, seed $seed"
  "$out/tb_elim" +seed="$seed"
done
