#!/usr/bin/env bash
# Register port unit test
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
out="${REGS_UNIT_OUT:-$root/build/regs/unit}"
seed="${1:-1}"
jobs="${REGS_UNIT_JOBS:-2}"

mkdir -p "$out"

# Build the bench
# Loops stay rolled and the bench's C++ is left unoptimized in one file,
# because compiling its coroutines takes far longer than running them, and
# split files each parse the same headers again. The simulator's own library
# is optimized, since it compiles beside the bench and carries the scheduler.
echo "[regs] building in $out"
verilator --binary --timing --assert --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  --unroll-count 4 --output-split 0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  --build-jobs "$jobs" -j "$jobs" \
  --top-module regs_tb -Mdir "$out/obj" -o regs_tb \
  "$root/tb/cells/asap7_cells.sv" \
  "$root/rtl/bodkin_sync.sv" \
  "$root/rtl/bodkin_clock_gate.sv" \
  "$root/rtl/bodkin_regs_inflight.sv" \
  "$root/rtl/bodkin_regs.sv" \
  "$root/rtl/bodkin_reg_front.sv" \
  "$here/regs_lane_model.sv" \
  "$here/regs_corr_model.sv" \
  "$here/regs_tb.sv" > "$out/build.log" 2>&1 || {
  tail -n 40 "$out/build.log"
  echo "[regs] build failed"
  exit 1
}

# Run it from a random start state and insist on a clean summary line
# The simulator's own closing notes start with a dash and stay in the log only.
echo "[regs] running with seed $seed"
set +e
"$out/obj/regs_tb" "+seed=$seed" "+verilator+seed+$seed" +verilator+rand+reset+2 | tee "$out/sim.log" | grep --line-buffered -v '^- '
status=${PIPESTATUS[0]}
set -e
if [ "$status" -ne 0 ] || ! grep -Eq '^[0-9]+ passed, 0 failed$' "$out/sim.log"; then
  echo "[regs] unit test failed (exit $status)"
  exit 1
fi
