#!/usr/bin/env bash
# Lane unit test

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${LANE_BUILD:-$root/build/lane}
mkdir -p "$build"

# Write the vectors from the reference
echo "lane: writing vectors"
python3 "$here/lane_vectors.py" --out "$build/vectors.txt" --elim-rows 48

# Build the testbench, four jobs
echo "lane: building the testbench"
verilator --binary --timing --assert -j 4 \
  -Wno-fatal -Wno-DECLFILENAME -Wno-lint -Wno-style \
  --top-module tb_lane -Mdir "$build/obj" -o tb_lane \
  "$root"/rtl/macros/fakeram7_64x256.sv \
  "$root"/rtl/macros/fakeram_256x64.sv \
  "$root"/rtl/macros/fakeram7_256x32.sv \
  "$root"/tb/cells/asap7_cells.sv \
  "$root"/rtl/bodkin_clock_gate.sv \
  "$root"/rtl/bodkin_ram_64x256.sv \
  "$root"/rtl/bodkin_ram_256x64.sv \
  "$root"/rtl/bodkin_ram_256x32.sv \
  "$root"/rtl/bodkin_lane_first.sv \
  "$root"/rtl/bodkin_lane_single.sv \
  "$root"/rtl/bodkin_grow.sv \
  "$root"/rtl/bodkin_peel.sv \
  "$root"/rtl/bodkin_lane.sv \
  "$here/tb_lane.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "lane: build failed"; exit 1; }

# Run with a random start state
echo "lane: running"
"$build/obj/tb_lane" +vectors="$build/vectors.txt" +verilator+rand+reset+2 +verilator+seed+5 +verilator+quiet
