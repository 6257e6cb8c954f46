#!/bin/bash
# Ingest job wait check in poppy
#
# tools/job_wait_bench.sh [--rtl DIR] [--out DIR] [--jobs N] [--fault PATCH] [TEST ...]
# Runs every line of tb/runs.txt (or the named tests) on DIR (rtl) with the job wait checker bound
# into the ingest unit, at most N (2) at a time. With --fault, the patch is applied to a copy of DIR
# under the output folder and the call passes only if the checker fails at least one run and every
# run gives its summary. SIM_EXE (poppy) overrides the simulator.

set -u
cd "$(dirname "$0")/.."
sim=${SIM_EXE:-poppy}
period=${PERIOD_NS:-1.111}
rtl=rtl
out=build/job_wait/bench
jobs=2
fault=
tests=()

usage() {
  sed -n '4,8p' "$0" | sed 's/^# \{0,1\}//'
  exit 2
}

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=${2:?}; shift 2 ;;
    --out) out=${2:?}; shift 2 ;;
    --jobs) jobs=${2:?}; shift 2 ;;
    --fault) fault=${2:?}; shift 2 ;;
    -h|--help) usage ;;
    -*) echo "job_wait_bench: unknown option $1"; usage ;;
    *) tests+=("$1"); shift ;;
  esac
done

fail_setup() {
  echo "job_wait_bench: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Check the options and inputs
[[ "$jobs" =~ ^[1-4]$ ]] || fail_setup "--jobs must be 1 to 4, not $jobs"
command -v "$sim" >/dev/null || fail_setup "no simulator at '$sim'"
ls "$rtl"/*.sv "$rtl"/macros/*.sv >/dev/null 2>&1 || fail_setup "no RTL in $rtl"
for file in tests/job_wait/job_wait_check.sv tests/job_wait/job_wait_bind.sv tb/bodkin_tb.sv \
    tb/cells/asap7_cells.sv tb/runs.txt; do
  [ -f "$file" ] || fail_setup "missing $file"
done
out_real=$(realpath -m "$out")
case "$out_real" in
  "$(realpath build)"/?*) ;;
  *) fail_setup "--out must lie under build/, not $out" ;;
esac
rtl=$(realpath "$rtl")
mkdir -p "$out"

# Apply the fault to a copy of the RTL. A hunk that needs fuzz is rejected.
if [ -n "$fault" ]; then
  [ -f "$fault" ] || fail_setup "no fault patch at $fault"
  fault=$(realpath "$fault")
  rm -rf "$out/src"
  mkdir -p "$out/src"
  cp -r "$rtl" "$out/src/rtl"
  echo "job_wait_bench: applying $(basename "$fault") to a copy of $rtl in $out/src"
  if ! (cd "$out/src" && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < "$fault"); then
    fail_setup "$(basename "$fault") does not apply"
  fi
  rtl=$(realpath "$out/src/rtl")
fi

ls "$rtl"/macros/*.sv "$rtl"/*.sv tb/cells/asap7_cells.sv tb/bodkin_tb.sv \
  tests/job_wait/job_wait_check.sv tests/job_wait/job_wait_bind.sv | xargs realpath > "$out/files.f"

# Select runs
runs=()
while read -r line; do
  [ -z "$line" ] && continue
  if [ ${#tests[@]} -eq 0 ]; then runs+=("$line"); continue; fi
  for test in "${tests[@]}"; do
    [[ " $line " == *" +test=$test "* ]] && runs+=("$line")
  done
done < tb/runs.txt
[ ${#runs[@]} -gt 0 ] || fail_setup "no run matches: ${tests[*]}"

run_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g'
}

# Clear the last call's results
for line in "${runs[@]}"; do
  name=$(run_name "$line")
  rm -f "$out/$name.log" "$out/$name.result"
done

# Judge one log: the bench's own verdict, then the checker's summary
judge() {
  local name=$1 log=$2 code=$3 seconds=$4
  local summary bench_ok=1 bench_note="" checker_errors verdict detail

  if [ "$code" -ne 0 ] || [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ] \
      || grep -v "^JOB WAIT " "$log" | grep -qE "BENCH FAIL|ERROR|Assertion failed"; then
    bench_ok=0
    bench_note="bench: exit $code, $(grep -v '^JOB WAIT ' "$log" | grep -m 1 -E 'BENCH FAIL|ERROR|Assertion failed' | cut -c1-120)"
  fi

  summary=$(grep -E "^JOB WAIT CHECK \S+ cycles [0-9]+ frames [0-9]+ starts [0-9]+ last_beat_gap_min -?[0-9]+ lane_busy_max [0-9]+ bound [0-9]+ job_wait [0-9]+ errors [0-9]+$" "$log")
  checker_errors=$(grep -c "^JOB WAIT ERROR" "$log")
  if [ "$(echo "$summary" | grep -c .)" -ne 1 ] || [ "$(grep -c '^JOB WAIT CHECK' "$log")" -ne 1 ]; then
    verdict=BROKEN
    detail="checker: no single summary line"
  elif [ "$checker_errors" -ne 0 ] || [ "$(echo "$summary" | awk '{ print $NF }')" -ne 0 ]; then
    verdict=CAUGHT
    detail="checker: $(echo "$summary" | cut -d' ' -f5-)"
  else
    verdict=CLEAN
    detail="checker: $(echo "$summary" | cut -d' ' -f5-)"
  fi

  if [ -n "$fault" ]; then
    printf "%-7s %-28s %6.2f s  %s%s\n" "$verdict" "$name" "$seconds" "$detail" "${bench_note:+; $bench_note}"
    grep -m 2 "^JOB WAIT ERROR" "$log" | sed 's/^/        /'
  elif [ $bench_ok -eq 1 ] && [ $verdict = CLEAN ]; then
    verdict=PASS
    printf "PASS    %-28s %6.2f s  %s\n" "$name" "$seconds" "$detail"
  else
    verdict=FAIL
    printf "FAIL    %-28s %6.2f s  %s%s, %s\n" "$name" "$seconds" "$detail" "${bench_note:+; $bench_note}" "$log"
    grep -m 3 "^JOB WAIT ERROR" "$log" | sed 's/^/        /'
  fi
  echo "$verdict" > "${log%.log}.result"
}

# Compile and run one, the seed of the run also seeding the simulator
run_one() {
  local line=$1 name seed log start code seconds
  name=$(run_name "$line")
  seed=$(echo "$line" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$sim" sim -f "$out/files.f" --top bodkin_tb --seed "${seed:-1}" --threads 1 --build-threads 1 \
    $line "+period_ns=$period" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  judge "$name" "$log" "$code" "$seconds"
}

echo "job_wait_bench: ${#runs[@]} runs on $rtl, $jobs at a time, logs in $out"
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
  verdict=$(cat "$out/$(run_name "$line").result" 2>/dev/null || echo BROKEN)
  count[$verdict]=$((count[$verdict] + 1))
done

printf "total %.2f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
status=0
if [ -n "$fault" ]; then
  echo "${count[CAUGHT]} caught, ${count[CLEAN]} clean, ${count[BROKEN]} broken"
  if [ "${count[CAUGHT]}" -gt 0 ] && [ "${count[BROKEN]}" -eq 0 ]; then
    echo "job_wait_bench: CAUGHT $fault"
  else
    echo "job_wait_bench: NOT CAUGHT $fault"
    status=1
  fi
else
  echo "${count[PASS]} passed, $((count[FAIL] + count[BROKEN])) failed"
  [ "${count[PASS]}" -eq ${#runs[@]} ] || status=1
fi
exit $status
