#!/usr/bin/env bash
# Run the top-level testbench

set -u
cd "$(dirname "$0")/.."
root=$(pwd)

build_dir=${BENCH_BUILD:-build/tb}
bench=${BENCH_TB:-tb/bayeux_tce_tb.sv}
design=${BENCH_DESIGN:-design.json}
log_dir=$build_dir/logs
period_ns=${BENCH_PERIOD_NS:-0.714}
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log

# Take the runs from the arguments (one plusargs string each), design.json or the list below
runs=()
if [ -n "${BENCH_DESIGN:-}" ] && [ ! -f "$design" ]; then
  echo "run_bench: no design description $design"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ $# -gt 0 ]; then
  runs=("$@")
elif [ -f "$design" ]; then
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
  if [ ${#runs[@]} -eq 0 ]; then
    echo "run_bench: $design lists no bench plusargs"
    exit 1
  fi
else
  runs=("+test=scan" "+test=lock" "+test=config" "+test=regs"
        "+test=resets +phase_ps=0 +verilator+rand+reset+2 +verilator+seed+1"
        "+test=resets +phase_ps=667 +verilator+rand+reset+2 +verilator+seed+2"
        "+test=resets +phase_ps=1333 +verilator+rand+reset+2 +verilator+seed+3"
        "+test=bist" "+test=fit" "+test=scanrestart" "+test=virus")
fi

# Build the bench, against RTL_FILES when a netlist replaces the RTL
rtl_files=${RTL_FILES:-"rtl/*.v tb/macros/*.v"}
echo "run_bench: building with Verilator"
# shellcheck disable=SC2086
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --timescale 1ns/1ps --top-module bayeux_tce_tb -Mdir "$build_dir/obj" \
      $rtl_files "$bench" ${BENCH_EXTRA:-} > "$build_dir/build.log" 2>&1; then
  tail -n 30 "$build_dir/build.log"
  echo "run_bench: build failed, see $build_dir/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
binary=$root/$build_dir/obj/Vbayeux_tce_tb

# Run each entry from the folder that holds tests/cases, and judge its log
passed=0
failed=0
start_all=$(date +%s.%N)
cd "${CASE_ROOT:-$root}"
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | xargs -n 1 | sed 's/^+//' | paste -sd, -)
  log=$root/$log_dir/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$binary" $entry +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  verdict=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    verdict=FAIL
  fi
  printf 'run_bench: %-28s %s  %5.1f s\n' "$name" "$verdict" "$seconds"
  grep '^FIGURE ' "$log" | sed 's/^/    /'
  if [ $verdict = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -e 'BENCH FAIL' -e '%Error' "$log" | head -n 5 | sed 's/^/    /'
    [ $status -ne 0 ] && echo "    exit status $status"
  fi
done
total=$(echo "$(date +%s.%N) - $start_all" | bc)
printf 'run_bench: all runs took %.1f s (budget 40 s)\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
