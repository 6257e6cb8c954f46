#!/bin/bash
# Testbench runs in poppy, four-state
#
# tools/bench_poppy.sh [TEST ...]    run every line of tb/runs.txt (or the named tests)
# BENCH_DIR (build/bench/poppy), PERIOD_NS (1.111) and SIM_EXE (poppy) override the defaults.

set -u
cd "$(dirname "$0")/.."
out=${BENCH_DIR:-build/bench/poppy}
period=${PERIOD_NS:-1.111}
sim=${SIM_EXE:-poppy}
mkdir -p "$out"
ls rtl/macros/*.sv rtl/*.sv tb/cells/asap7_cells.sv tb/bodkin_tb.sv > "$out/files.f"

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

# Compile and run each, the seed of the run also seeding the simulator
passed=0
failed=0
total_start=$(date +%s.%N)
for line in "${runs[@]}"; do
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  seed=$(echo "$line" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$sim" sim -f "$out/files.f" --top bodkin_tb --seed "${seed:-1}" --threads 1 --build-threads 4 --cache "$out/cache" \
    $line "+period_ns=$period" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|ERROR|Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-32s %6.2f s  %s\n" "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "FAIL  %-32s %6.2f s  exit %d, %s\n" "$name" "$seconds" "$code" "$log"
    grep -m 3 -E -A1 "BENCH FAIL|ERROR|Assertion failed" "$log" | sed 's/^/      /'
  fi
done
printf "total %.2f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
