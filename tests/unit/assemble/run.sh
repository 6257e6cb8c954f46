#!/usr/bin/env bash
# Assembly unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/ingest/unit_assemble"
seed=${SEED:-1}

sources=(
  "$root/tb/cells/asap7_cells.sv"
  "$root/rtl/macros/fakeram7_64x256.sv"
  "$root/rtl/bodkin_ram_64x256.sv"
  "$root/rtl/bodkin_clock_gate.sv"
  "$root/rtl/bodkin_assemble_counter.sv"
  "$root/rtl/bodkin_assemble.sv"
  "$root/tests/unit/assemble/tb_assemble.sv"
)

rm -rf "$out"
mkdir -p "$out"

# Build the testbench
echo "assemble unit: building"
verilator --binary --timing --assert --timescale 1ns/1ps \
  -Wno-DECLFILENAME -Wno-fatal --top-module tb_assemble \
  --build-jobs 4 --threads 1 --Mdir "$out" -o tb_assemble "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; echo "assemble unit: build failed"; exit 1; }

# Run from a random start state; the testbench exits non-zero on any failure
echo "assemble unit: running, seed $seed"
"$out/tb_assemble" +verilator+seed+"$seed" +verilator+rand+reset+2
