#!/bin/bash
# Testbench runs in Verilator
#
# tb/run.sh [TEST ...]    build once, then run every line of tb/runs.txt (or the named tests)
# BENCH_DIR (build/bench/verilator), PERIOD_NS (1.111) and BENCH_JOBS (4) override the defaults.

set -u
cd "$(dirname "$0")/.."
out=${BENCH_DIR:-build/bench/verilator}
period=${PERIOD_NS:-1.111}
jobs=${BENCH_JOBS:-4}
mkdir -p "$out"

# Build
echo "building the bench in $out"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --build-jobs "$jobs" --top-module bodkin_tb --Mdir "$out" -o bodkin_tb \
      rtl/macros/*.sv rtl/*.sv tb/cells/asap7_cells.sv tb/bodkin_tb.sv > "$out/build.log" 2>&1; then
  grep -m 20 "%Error" "$out/build.log"
  echo "build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Select runs
runs=()
while read -r line; do
  [ -z "$line" ] && continue
  if [ $# -eq 0 ]; then runs+=("$line"); continue; fi
  for test in "$@"; do
    [[ " $line " == *" +test=$test "* ]] && runs+=("$line")
  done
done < tb/runs.txt
if [ ${#runs[@]} -eq 0 ]; then
  echo "no run matches: $*"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run each and judge its log
passed=0
failed=0
total_start=$(date +%s.%N)
for line in "${runs[@]}"; do
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/bodkin_tb" $line "+period_ns=$period" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-32s %6.2f s  %s\n" "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "FAIL  %-32s %6.2f s  exit %d, %s\n" "$name" "$seconds" "$code" "$log"
    grep -m 3 -E "BENCH FAIL|%Error|Assertion failed" "$log" | sed 's/^/      /'
  fi
done
printf "total %.2f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
