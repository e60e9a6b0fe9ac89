#!/usr/bin/env bash
# Record store scan rules

set -u

# Run from the repository root
# A caller already there keeps its directory, so a copy of this script run from elsewhere sees the same tree.
if [ ! -f tools/sim.mk ] || [ ! -d tests/scan_rules ]; then
  cd "$(dirname "$0")/.."
fi

bench=tests/scan_rules/scan_rules_tb.sv
cases=
cases_given=0
lags=96
seed=${SEED:-1}
run_timeout=900
expect_fail=0
declare -A copies=()

usage() {
  echo "usage: scripts/scan_rules.sh --copy PERIOD_PS=DIR ... [--cases 'fit wrap stage'] [--lags N] [--timeout S]"
  echo "       [--bench FILE] [--seed N] [--expect-fail]"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --copy) [ $# -ge 2 ] && [[ $2 == *=* ]] || usage; copies[${2%%=*}]=${2#*=}; shift 2 ;;
    --cases) [ $# -ge 2 ] || usage; cases=$2; cases_given=1; shift 2 ;;
    --lags) [ $# -ge 2 ] || usage; lags=$2; shift 2 ;;
    --timeout) [ $# -ge 2 ] || usage; run_timeout=$2; shift 2 ;;
    --bench) [ $# -ge 2 ] || usage; bench=$2; shift 2 ;;
    --seed) [ $# -ge 2 ] || usage; seed=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    *) usage ;;
  esac
done

# Pick the default cases
# A single scan_start also moves SCAN_ID, so release 1.6's RTL drops the entries of the stage case
# as well and has nothing to fail there. Expected failures keep to fit and wrap unless named.
if [ $cases_given -eq 0 ]; then
  cases="fit wrap stage"
  [ $expect_fail -eq 1 ] && cases="fit wrap"
fi

work=${SCAN_RULES_BUILD:-build/scan_rules}
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.f

fail() {
  echo "scan_rules: $1"
  echo "scan_rules: 0 passed, 1 failed"
  exit 1
}

# Check the inputs
[ ${#copies[@]} -gt 0 ] || fail "no --copy given"
[ -f "$bench" ] || fail "no testbench $bench"
[ -f tools/sim.mk ] || fail "no simulator settings tools/sim.mk"
command -v timeout > /dev/null || fail "no timeout command"
for period in "${!copies[@]}"; do
  [[ $period =~ ^[1-9][0-9]*$ ]] || fail "period $period, a whole number of ps expected"
  [ -f "${copies[$period]}/rtl/bayeux_tce.v" ] || fail "no RTL top in ${copies[$period]}/rtl"
  ls "${copies[$period]}"/tb/macros/*.v > /dev/null 2>&1 || fail "no macro models in ${copies[$period]}/tb/macros"
done
for value in "$lags" "$run_timeout" "$seed"; do
  [[ $value =~ ^[0-9]+$ ]] || fail "$value, a whole number expected"
done
[ "$run_timeout" -ge 1 ] || fail "the timeout must be 1 s or more"
[ -n "$cases" ] || fail "no case given"
for name in $cases; do
  [[ $name == fit || $name == wrap || $name == stage ]] || fail "unknown case $name, fit, wrap or stage expected"
done

# Report whether the copies share their RTL
periods=$(printf '%s\n' "${!copies[@]}" | sort -rn)
first=$(echo "$periods" | head -n 1)
for period in $periods; do
  [ "$period" = "$first" ] && continue
  if diff -r -q "${copies[$first]}/rtl" "${copies[$period]}/rtl" > /dev/null; then
    echo "scan_rules: the RTL of ${copies[$period]} is that of ${copies[$first]}"
  else
    echo "scan_rules: the RTL of ${copies[$period]} differs from that of ${copies[$first]}"
  fi
done
if [ $expect_fail -eq 1 ]; then
  echo "scan_rules: expecting every run to fail on a rule part, with every control part passing"
fi

# Run each case at each period
passed=0
failed=0
summary=()
for period in $periods; do
  copy=${copies[$period]}
  files=$work/files_$period.f
  { ls "$copy"/rtl/*.v "$copy"/tb/macros/*.v; echo "$bench"; } > "$files"
  echo "scan_rules: $period ps on $copy"
  for name in $cases; do
    log=$work/${period}ps_$name.log
    args="+case=$name +period_ps=$period +lags=$lags"
    echo "scan_rules:   $name: $args, log $log"
    start=$(date +%s)
    timeout "$run_timeout" make -s -f tools/sim.mk sim-rtl SIM_FILELIST="$files" SIM_TOP=scan_rules_tb \
      SIM_SEED="$seed" SIM_THREADS=4 SIM_LOG="$log" SIM_CACHE="$work/cache_$period" SIM_PLUSARGS="$args" \
      2> "$work/${period}ps_$name.make.log"
    status=$?
    seconds=$(( $(date +%s) - start ))

    # Read the bench's own verdict and its parts
    verdicts=$(grep -c '^SCAN_RULES ' "$log" 2>/dev/null)
    verdict=$(grep -m 1 '^SCAN_RULES ' "$log" 2>/dev/null)
    bench_verdict=NONE
    if [ "${verdicts:-0}" -eq 1 ] && [[ $verdict =~ ^SCAN_RULES\ PASS:\ [1-9][0-9]*\ checks,\ 0\ failed$ ]]; then
      bench_verdict=PASS
    elif [ "${verdicts:-0}" -eq 1 ] && [[ $verdict =~ ^SCAN_RULES\ FAIL:\ [0-9]+\ checks,\ [1-9][0-9]*\ failed$ ]]; then
      bench_verdict=FAIL
    fi
    parts=$(grep -A 20 '^scan_rules: case .* us run$' "$log" 2>/dev/null | grep '^scan_rules: part ')
    rules_failed=$(echo "$parts" | grep -c '(rule): FAIL')
    controls_failed=$(echo "$parts" | grep -c '(control): FAIL')
    part_count=$(echo "$parts" | grep -c ' part ')

    # Judge the run by its status and its verdict
    # An expected failure counts only when the bench ran to its verdict, a rule part failed and
    # every control part passed, so a crash, a time-out or a broken set-up never passes either way.
    judged=FAIL
    if [ $expect_fail -eq 0 ]; then
      [ $status -eq 0 ] && [ $bench_verdict = PASS ] && judged=PASS
    elif [ $status -ne 0 ] && [ $status -ne 124 ] && [ $bench_verdict = FAIL ] && [ "$rules_failed" -ge 1 ] \
         && [ "$controls_failed" -eq 0 ]; then
      judged=PASS
    fi
    counts=${verdict#SCAN_RULES }
    printf 'scan_rules:   %-5s %s  %3d s  %s\n' "$name" "$judged" "$seconds" "${counts:-no verdict}"
    [ "$part_count" -gt 0 ] && echo "$parts" | sed 's/^scan_rules: /      /'
    grep -e '^scan_rules:   [a-z0-9_]*: margin ' -e '^scan_rules:   [a-z0-9_]*: last tgt_valid pulse ' \
      -e '^scan_rules:   [a-z0-9_]*: stages ' -e '^scan_rules:   [a-z0-9_]*: entry time ' \
      "$log" 2>/dev/null | sed 's/^scan_rules:   /      /'
    if [ $judged = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      [ -f "$log" ] || echo "      the simulator wrote no log"
      [ -f "$log" ] && [ "${verdicts:-0}" -ne 1 ] && echo "      ${verdicts:-0} verdict lines in $log, one expected"
      [ $status -eq 124 ] && echo "      stopped after $run_timeout s"
      [ $status -ne 0 ] && echo "      exit status $status"
      [ -s "$work/${period}ps_$name.make.log" ] && sed 's/^/      /' "$work/${period}ps_$name.make.log"
      [ $expect_fail -eq 1 ] && [ $bench_verdict = PASS ] && echo "      the bench passed"
      [ $expect_fail -eq 1 ] && [ "$controls_failed" -gt 0 ] && echo "      $controls_failed control parts failed"
      [ $expect_fail -eq 1 ] && [ $bench_verdict = FAIL ] && [ "$rules_failed" -eq 0 ] \
        && echo "      no rule part failed"
    fi

    # Show the first failures
    if [ $bench_verdict != PASS ]; then
      grep -m 8 -e '^ERROR' -e '^FATAL' -e 'rror:' "$log" 2>/dev/null | sed 's/^/      /'
    fi
    summary+=("$period ps, $name: ${counts:-no verdict} ($judged)")
  done
done

echo "scan_rules: verdicts by period and case$([ $expect_fail -eq 1 ] && echo ', each expected to fail')"
printf '  %s\n' "${summary[@]}"
echo "scan_rules: $passed passed, $failed failed"
[ $failed -eq 0 ]
