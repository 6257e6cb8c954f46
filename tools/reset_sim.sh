#!/bin/bash
# Reset simulation in poppy
# Options: --rtl DIR, --netlist FILE (with the kit's cell models), --stitched, --out DIR

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
netlist=${RESET_NETLIST:-}
out=${RESET_DIR:-$root/build/reset_sim}
sim=${SIM_EXE:-$(command -v poppy)}
stitched=0

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --stitched) stitched=1; shift ;;
    *) echo "unknown option: $1"; echo "RESET FAIL: bad command line"; exit 1 ;;
  esac
done

if [ -z "$sim" ] || [ ! -x "$sim" ]; then
  echo "simulator not found (SIM_EXE='$sim')"
  echo "RESET FAIL: no simulator"
  exit 1
fi
rtl=$(cd "$rtl" 2>/dev/null && pwd) || { echo "RESET FAIL: no RTL folder"; exit 1; }
mkdir -p "$out"
out=$(cd "$out" && pwd)

# List the sources
files=$out/files.f
options=()
if [ -n "$netlist" ]; then
  cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
  if [ ! -s "$netlist" ] || [ ! -d "$cells/stdcell" ]; then
    echo "netlist '$netlist' or cell models in $cells missing"
    echo "RESET FAIL: missing input"
    exit 1
  fi
  # The kit models only the RVT cells, so rename them for LVT and SLVT in the output folder
  mkdir -p "$out/cells"
  for model in "$cells"/stdcell/asap7sc7p5t_*_RVT_*.v; do
    name=$(basename "$model")
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$out/cells/${name/_RVT_/_LVT_}"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model" > "$out/cells/${name/_RVT_/_SLVT_}"
  done
  {
    realpath "$netlist"
    ls "$cells"/stdcell/asap7sc7p5t_*_RVT_*.v "$out"/cells/*.v
    ls "$rtl"/macros/*.sv
    echo "$root/tb/reset_tb.sv"
  } > "$files"
  options+=(-nospecify)
  if [ "$stitched" = 1 ]; then
    options+=(-D STITCHED_SCAN)
  fi
  echo "netlist $netlist with the cell models in $cells/stdcell"
else
  ls "$rtl"/macros/*.sv "$rtl"/*.sv "$root"/tb/cells/asap7_cells.sv "$root"/tb/reset_tb.sv > "$files" || {
    echo "RESET FAIL: sources missing in $rtl"
    exit 1
  }
  echo "RTL in $rtl"
fi

# Compile and run
log=$out/reset_sim.log
echo "simulating with $sim, log in $log"
start=$(date +%s.%N)
"$sim" sim -f "$files" --top reset_tb --seed 1 --threads 1 --build-threads 4 --cache "$out/cache" \
  "${options[@]}" > "$log" 2>&1
code=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep -E "^\[reset\]" "$log"

# Judge the log
last=$(grep -E "^RESET (PASS|FAIL)" "$log" | tail -1)
failures=$(grep -cE "^FAIL |^RESET FAIL|error:|Assertion failed" "$log")
if [ $code -eq 0 ] && [[ $last == "RESET PASS: "* ]] && [ "$failures" -eq 0 ]; then
  printf "%s in %.2f s\n" "$last" "$seconds"
  exit 0
fi
grep -m 10 -E "^FAIL |error:|Assertion failed" "$log" | sed 's/^/  /'
if [[ $last == "RESET FAIL"* ]]; then
  printf "%s in %.2f s\n" "$last" "$seconds"
else
  printf "RESET FAIL: exit %d, verdict '%s', in %.2f s, see %s\n" "$code" "$last" "$seconds" "$log"
fi
exit 1
