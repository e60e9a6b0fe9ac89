#!/usr/bin/env bash
# BIST-entry window sweep

set -u
cd "$(dirname "$0")/.."

bench=tests/bist_entry/bist_entry_tb.sv
offsets="1.8 2.0"
phases=80
step=25
seed=${SEED:-1}
declare -A copies=()
declare -A windows=([714]=1 [625]=2)

usage() {
  echo "usage: scripts/bist_entry.sh --copy PERIOD_PS=DIR ... [--window PERIOD_PS=CYCLES] [--offsets 'A B']"
  echo "       [--phases N] [--step PS] [--bench FILE] [--seed N]"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --copy) [ $# -ge 2 ] && [[ $2 == *=* ]] || usage; copies[${2%%=*}]=${2#*=}; shift 2 ;;
    --window) [ $# -ge 2 ] && [[ $2 == *=* ]] || usage; windows[${2%%=*}]=${2#*=}; shift 2 ;;
    --offsets) offsets=$2; shift 2 ;;
    --phases) phases=$2; shift 2 ;;
    --step) step=$2; shift 2 ;;
    --bench) bench=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) usage ;;
  esac
done

work=${BIST_ENTRY_BUILD:-build/bist_entry}
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.f

fail() {
  echo "bist_entry: $1"
  echo "bist_entry: 0 passed, 1 failed"
  exit 1
}

# Check the inputs
[ ${#copies[@]} -gt 0 ] || fail "no --copy given"
[ -f "$bench" ] || fail "no testbench $bench"
for period in "${!copies[@]}"; do
  [ -f "${copies[$period]}/rtl/bayeux_tce.v" ] || fail "no RTL top in ${copies[$period]}/rtl"
  [ -n "${windows[$period]:-}" ] || fail "no expected window for $period ps"
done

# Compare the RTL of the copies, which differ in the period alone
periods=$(printf '%s\n' "${!copies[@]}" | sort -rn)
first=$(echo "$periods" | head -n 1)
for period in $periods; do
  if ! diff -r -q "${copies[$first]}/rtl" "${copies[$period]}/rtl" > /dev/null; then
    fail "the RTL of ${copies[$period]} differs from that of ${copies[$first]}"
  fi
done

# Sweep the hclk phase at each period and offset
passed=0
failed=0
summary=()
for period in $periods; do
  copy=${copies[$period]}
  files=$work/files_$period.f
  { ls "$copy"/rtl/*.v "$copy"/tb/macros/*.v; echo "$bench"; } > "$files"
  echo "bist_entry: $period ps on $copy, expected window ${windows[$period]} (clk_sample cycles)"
  for offset in $offsets; do
    name=${period}ps_${offset}
    log=$work/$name.log
    start=$(date +%s)
    make -s -f tools/sim.mk sim-rtl SIM_FILELIST="$files" SIM_TOP=bist_entry_tb SIM_SEED="$seed" \
      SIM_LOG="$log" SIM_CACHE="$work/cache" \
      SIM_PLUSARGS="+period_ps=$period +offset=$offset +window=${windows[$period]} +phases=$phases +phase_step_ps=$step"
    status=$?
    seconds=$(( $(date +%s) - start ))

    # Judge the run by its status and its own verdict
    count=$(grep -m 1 "^bist_entry: clk_sample .* lost, " "$log" 2>/dev/null | sed 's/.* cycles: //')
    verdict=PASS
    if [ $status -ne 0 ] || [ -z "$count" ] || ! grep -q '^BIST_ENTRY PASS$' "$log"; then
      verdict=FAIL
    fi
    printf 'bist_entry:   offset %s cycles  %s  %3d s  %s\n' "$offset" "$verdict" "$seconds" "${count:-no count}"
    grep '^bist_entry: lost at' "$log" 2>/dev/null | sed 's/^bist_entry: /      /'
    if [ $verdict = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      grep -i -e 'BIST_ENTRY FAIL' -e 'error' "$log" 2>/dev/null | head -n 5 | sed 's/^/      /'
      [ -f "$log" ] || echo "      the simulator wrote no log"
      [ $status -ne 0 ] && echo "      exit status $status"
    fi
    summary+=("$period ps, offset $offset: ${count:-none} ($verdict)")
  done
done

echo "bist_entry: counts by period and offset"
printf '  %s\n' "${summary[@]}"
echo "bist_entry: $passed passed, $failed failed"
[ $failed -eq 0 ]
