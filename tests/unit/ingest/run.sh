#!/usr/bin/env bash
# Ingest unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/ingest/unit_ingest"
seed=${SEED:-1}

sources=(
  "$root/tb/cells/asap7_cells.sv"
  "$root/rtl/macros/fakeregfile_64x64.sv"
  "$root/rtl/bodkin_regfile_64x64.sv"
  "$root/rtl/bodkin_clock_gate.sv"
  "$root/rtl/bodkin_ingest.sv"
  "$root/tests/unit/ingest/tb_ingest.sv"
)

rm -rf "$out"
mkdir -p "$out"

# Build the testbench
echo "ingest unit: building"
verilator --binary --timing --assert --timescale 1ns/1ps \
  -Wno-DECLFILENAME -Wno-fatal --top-module tb_ingest \
  --build-jobs 4 --threads 1 --Mdir "$out" -o tb_ingest "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; echo "ingest unit: build failed"; exit 1; }

# Run from a random start state; the testbench exits non-zero on any failure
echo "ingest unit: running, seed $seed"
"$out/tb_ingest" +verilator+seed+"$seed" +verilator+rand+reset+2
