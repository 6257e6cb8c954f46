#!/bin/bash
# Macro clock gate check and access duty in poppy
#
# tools/gate_bench.sh [--rtl DIR] [--bench DIR] [--mode check|duty] [--out DIR] [--jobs N]
#                     [--fault PATCH] [--expect-caught] [TEST ...]
# Runs every line of tb/runs.txt (or the named tests) on DIR (build/lp/rtl) with the macro clock
# checker bound in, at most N (4) at a time. --bench names the folder whose tb/ and tests/cases
# hold the bench, its runs and cases (the project's own). With --fault, the patch is applied to a copy of DIR
# under the output folder (build/lp_gate by default) and the check is expected to fail. With
# --expect-caught, the call passes only if the checker fails at least one run and every run gives
# its full summary. SIM_EXE (poppy) overrides the simulator.

set -u
cd "$(dirname "$0")/.."
root=$(pwd)
sim=${SIM_EXE:-poppy}
period=${PERIOD_NS:-1.111}
rtl=build/lp/rtl
mode=check
bench=.
out=build/lp_gate
jobs=4
fault=
expect_caught=0
pins=24
tests=()

usage() {
  sed -n '4,11p' "$0" | sed 's/^# \{0,1\}//'
  exit 2
}

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=${2:?}; shift 2 ;;
    --bench) bench=${2:?}; shift 2 ;;
    --mode) mode=${2:?}; shift 2 ;;
    --out) out=${2:?}; shift 2 ;;
    --jobs) jobs=${2:?}; shift 2 ;;
    --fault) fault=${2:?}; expect_caught=1; shift 2 ;;
    --expect-caught) expect_caught=1; shift ;;
    -h|--help) usage ;;
    -*) echo "gate_bench: unknown option $1"; usage ;;
    *) tests+=("$1"); shift ;;
  esac
done

fail_setup() {
  echo "gate_bench: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Check the options
[ "$mode" = check ] || [ "$mode" = duty ] || fail_setup "mode must be check or duty, not $mode"
[[ "$jobs" =~ ^[1-4]$ ]] || fail_setup "--jobs must be 1 to 4, not $jobs"
command -v "$sim" >/dev/null || fail_setup "no simulator at '$sim'"
ls "$rtl"/*.sv "$rtl"/macros/*.sv >/dev/null 2>&1 || fail_setup "no RTL in $rtl"
for file in lp/tb/macro_clock_check.sv lp/tb/macro_clock_bind.sv tb/cells/asap7_cells.sv "$bench"/tb/bodkin_tb.sv \
    "$bench"/tb/runs.txt; do
  [ -f "$file" ] || fail_setup "missing $file"
done
[ -d "$bench"/tests/cases ] || fail_setup "no cases in $bench/tests/cases"
bench=$(realpath "$bench")
out_real=$(realpath -m "$out")
build_real=$(realpath build)
lp_real=$(realpath -m build/lp)
case "$out_real" in
  "$build_real"/?*) ;;
  *) fail_setup "--out must lie under build/, not $out" ;;
esac
case "$out_real/" in
  "$lp_real"/*) fail_setup "--out must not lie in build/lp, which holds the derivative's sources" ;;
esac
rtl=$(realpath "$rtl")
mkdir -p "$out"
out=$(realpath "$out")

# Apply the fault to a copy of the RTL. A hunk that needs fuzz is rejected.
if [ -n "$fault" ]; then
  [ -f "$fault" ] || fail_setup "no fault patch at $fault"
  fault=$(realpath "$fault")
  rm -rf "$out/src"
  mkdir -p "$out/src"
  cp -r "$rtl" "$out/src/rtl"
  echo "gate_bench: applying $(basename "$fault") to a copy of $rtl in $out/src"
  if ! (cd "$out/src" && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < "$fault"); then
    fail_setup "$(basename "$fault") does not apply"
  fi
  rtl=$(realpath "$out/src/rtl")
fi

ls "$rtl"/macros/*.sv "$rtl"/*.sv "$root"/tb/cells/asap7_cells.sv "$bench"/tb/bodkin_tb.sv \
  "$root"/lp/tb/macro_clock_check.sv "$root"/lp/tb/macro_clock_bind.sv > "$out/files.f"

# Select runs
runs=()
while read -r line; do
  [ -z "$line" ] && continue
  if [ ${#tests[@]} -eq 0 ]; then runs+=("$line"); continue; fi
  for test in "${tests[@]}"; do
    [[ " $line " == *" +test=$test "* ]] && runs+=("$line")
  done
done < "$bench"/tb/runs.txt
[ ${#runs[@]} -gt 0 ] || fail_setup "no run matches: ${tests[*]}"

# Clear the last call's results
rm -f "$out/duty.tsv"
for line in "${runs[@]}"; do
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  rm -f "$out/$name.log" "$out/$name.result"
done

# Judge one log: the bench's own verdict, then the checker's summary lines
judge() {
  local name=$1 log=$2 code=$3 seconds=$4
  local last bench_ok=1 bench_note="" summaries mismatched errors unparsed verdict detail

  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ] \
      || grep -v "^MACRO CLOCK " "$log" | grep -qE "BENCH FAIL|ERROR|Assertion failed"; then
    bench_ok=0
    bench_note="bench: exit $code, $(grep -v "^MACRO CLOCK " "$log" | grep -m 1 -E "BENCH FAIL|ERROR|Assertion failed" | cut -c1-120)"
  fi

  if [ "$mode" = check ]; then
    summaries=$(grep -cE "^MACRO CLOCK CHECK \S+ (clk|wclk|rclk) cycles [0-9]+ access [0-9]+ pulses [0-9]+ unknown [0-9]+ to [0-9.]+ ns errors [0-9]+$" "$log")
    unparsed=$(grep "^MACRO CLOCK CHECK " "$log" | grep -cvE "errors [0-9]+$")
    mismatched=$(grep -E "^MACRO CLOCK CHECK " "$log" | awk '$NF != 0 { n++; if (n <= 3) list = list (n > 1 ? ", " : "") $4 " " $5 }
      END { if (n > 3) list = list ", " n - 3 " more"; print n + 0 " pins (" list ")" }')
  else
    summaries=$(grep -cE "^DUTY \S+ (clk|wclk|rclk) window [0-9]+/[0-9]+ run [0-9]+/[0-9]+ pulses_window [0-9]+ unknown [0-9]+$" "$log")
    unparsed=$(grep "^DUTY " "$log" | grep -cvE "^DUTY \S+ (clk|wclk|rclk) window [0-9]+/[0-9]+ run [0-9]+/[0-9]+ pulses_window [0-9]+ unknown [0-9]+$")
    mismatched=""
  fi
  errors=$(grep -c "^MACRO CLOCK ERROR" "$log")
  distinct=$(grep -E "^(MACRO CLOCK CHECK|DUTY) " "$log" | awk '{ print ($1 == "DUTY") ? $2 " " $3 : $4 " " $5 }' | sort -u | wc -l)

  # A checker that did not report every pin did not run
  if [ "$summaries" -ne $pins ] || [ "$distinct" -ne $pins ] || [ "$unparsed" -ne 0 ]; then
    verdict=BROKEN
    detail="checker: $summaries of $pins pin summaries, $distinct distinct, $unparsed unparsed"
  elif [ "$errors" -ne 0 ]; then
    verdict=CAUGHT
    detail="checker: $errors error lines, mismatches on $mismatched"
  else
    verdict=CLEAN
    detail="checker: $pins pins clean"
  fi

  if [ $expect_caught -eq 1 ]; then
    printf "%-7s %-32s %6.2f s  %s%s\n" "$verdict" "$name" "$seconds" "$detail" "${bench_note:+; $bench_note}"
  elif [ $bench_ok -eq 1 ] && [ $verdict = CLEAN ]; then
    verdict=PASS
    printf "PASS    %-32s %6.2f s  %s\n" "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    verdict=FAIL
    printf "FAIL    %-32s %6.2f s  %s%s, %s\n" "$name" "$seconds" "$detail" "${bench_note:+; $bench_note}" "$log"
    grep -m 3 "^MACRO CLOCK ERROR" "$log" | sed 's/^/        /'
  fi
  echo "$verdict" > "${log%.log}.result"
}

# Compile and run one, the seed of the run also seeding the simulator
run_one() {
  local line=$1 name seed log start code seconds
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  seed=$(echo "$line" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  (cd "$bench" && "$sim" sim -f "$out/files.f" --top bodkin_tb --seed "${seed:-1}" --threads 1 --build-threads 1 \
    $line "+period_ns=$period" "+macro_clock=$mode") > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  judge "$name" "$log" "$code" "$seconds"
}

echo "gate_bench: ${#runs[@]} runs in $mode mode on $rtl, $jobs at a time, logs in $out"
total_start=$(date +%s.%N)
active=0
for line in "${runs[@]}"; do
  if [ $active -ge "$jobs" ]; then
    wait -n
    active=$((active - 1))
  fi
  run_one "$line" &
  active=$((active + 1))
done
wait

# Count the verdicts
declare -A count=([PASS]=0 [FAIL]=0 [CAUGHT]=0 [CLEAN]=0 [BROKEN]=0)
for line in "${runs[@]}"; do
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  verdict=$(cat "$out/$name.result" 2>/dev/null || echo BROKEN)
  count[$verdict]=$((count[$verdict] + 1))
done

# Write the duty table, one row a pin and run
status=0
if [ "$mode" = duty ]; then
  printf "run\tinstance\tpin\twindow_high\twindow_cycles\twindow_duty_pct\trun_high\trun_cycles\trun_duty_pct\twindow_pulses\n" > "$out/duty.tsv"
  for line in "${runs[@]}"; do
    name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
    grep "^DUTY " "$out/$name.log" | tr '/' ' ' | awk -v run="$name" 'BEGIN { OFS = "\t" }
      { print run, $2, $3, $5, $6, ($6 ? sprintf("%.2f", 100 * $5 / $6) : "-"),
              $8, $9, ($9 ? sprintf("%.2f", 100 * $8 / $9) : "-"), $11 }' >> "$out/duty.tsv"
  done
  rows=$(($(wc -l < "$out/duty.tsv") - 1))
  if [ $rows -ne $((pins * ${#runs[@]})) ]; then
    echo "gate_bench: duty table has $rows rows, not $pins for each of ${#runs[@]} runs"
    status=1
  else
    echo "gate_bench: duty table of $pins pins for ${#runs[@]} runs in $out/duty.tsv"
  fi
fi

printf "total %.2f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
if [ $expect_caught -eq 1 ]; then
  echo "${count[CAUGHT]} caught, ${count[CLEAN]} clean, ${count[BROKEN]} broken"
  if [ "${count[CAUGHT]}" -gt 0 ] && [ "${count[BROKEN]}" -eq 0 ]; then
    echo "gate_bench: CAUGHT ${fault:-$rtl}"
  else
    echo "gate_bench: NOT CAUGHT ${fault:-$rtl}"
    status=1
  fi
else
  echo "${count[PASS]} passed, $((count[FAIL] + count[BROKEN] + count[CAUGHT] + count[CLEAN])) failed"
  [ "${count[PASS]}" -eq ${#runs[@]} ] || status=1
fi
exit $status
