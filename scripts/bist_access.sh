#!/usr/bin/env bash
# Sample-side access across BIST entry and resets

set -u

# Work from the repository root, the caller's directory when it is one
[ -f tools/sim.mk ] && [ -d tests/bist_access ] || cd "$(dirname "$0")/.."

bench=tests/bist_access/bist_access_tb.sv
defect_runs="pulse_write pulse_register pulse_map commit"
runs=
runs_given=0
pulse_last=14000
commit_last=14000
reset_last=14000
step=25
phases=16
seed=${SEED:-1}
run_timeout=600
expect_fail=0
declare -A copies=()

usage() {
  echo "usage: scripts/bist_access.sh --copy PERIOD_PS=DIR ... [--runs 'pulse_write pulse_register pulse_map commit"
  echo "       reset_sample reset_fabric'] [--step PS] [--phases N] [--pulse-last PS] [--commit-last PS]"
  echo "       [--reset-last PS] [--timeout S] [--bench FILE] [--seed N] [--expect-fail]"
  echo "       --expect-fail takes the runs of the defect alone: $defect_runs"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --copy) [ $# -ge 2 ] && [[ $2 == *=* ]] || usage; copies[${2%%=*}]=${2#*=}; shift 2 ;;
    --runs) [ $# -ge 2 ] || usage; runs=$2; runs_given=1; shift 2 ;;
    --step) [ $# -ge 2 ] || usage; step=$2; shift 2 ;;
    --phases) [ $# -ge 2 ] || usage; phases=$2; shift 2 ;;
    --pulse-last) [ $# -ge 2 ] || usage; pulse_last=$2; shift 2 ;;
    --commit-last) [ $# -ge 2 ] || usage; commit_last=$2; shift 2 ;;
    --reset-last) [ $# -ge 2 ] || usage; reset_last=$2; shift 2 ;;
    --timeout) [ $# -ge 2 ] || usage; run_timeout=$2; shift 2 ;;
    --bench) [ $# -ge 2 ] || usage; bench=$2; shift 2 ;;
    --seed) [ $# -ge 2 ] || usage; seed=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    *) usage ;;
  esac
done

work=${BIST_ACCESS_BUILD:-build/bist_access}
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.make "$work"/*.f

fail() {
  echo "bist_access: $1"
  echo "bist_access: 0 passed, 1 failed"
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
for value in "$step" "$phases" "$pulse_last" "$commit_last" "$reset_last" "$run_timeout" "$seed"; do
  [[ $value =~ ^[0-9]+$ ]] || fail "$value, a whole number expected"
done
[ "$step" -ge 1 ] && [ "$phases" -ge 1 ] && [ "$run_timeout" -ge 1 ] \
  || fail "step, phases and timeout must be 1 or more"

# Pick the runs
# The unmended RTL fails the runs of the defect, while the reset runs may pass on it, so a run
# expected to fail is one of those alone.
if [ $runs_given -eq 0 ]; then
  runs="$defect_runs reset_sample reset_fabric"
  [ $expect_fail -eq 1 ] && runs=$defect_runs
fi
[ -n "${runs// /}" ] || fail "no run given"

# Settings of each run
# The pulse runs cover the 1 to 4 cycle pulses of each access kind, and the commit run the longer
# pulses around the commit of a WINDOW write. The reset runs hold each reset low for its minimum
# length from starts across the data phase of a WINDOW write and of a map read.
run_args() {
  local range="+start_first_ps=0 +start_step_ps=$step +phases=$phases"
  case $1 in
    pulse_write) echo "+kinds=write +lengths=1,2,3,4 +start_last_ps=$pulse_last $range" ;;
    pulse_register) echo "+kinds=register +lengths=1,2,3,4 +start_last_ps=$pulse_last $range" ;;
    pulse_map) echo "+kinds=map +lengths=1,2,3,4 +start_last_ps=$pulse_last $range" ;;
    commit) echo "+kinds=write +lengths=4,10,40 +start_last_ps=$commit_last $range" ;;
    reset_sample) echo "+kinds=write,map +reset=sample +start_last_ps=$reset_last $range" ;;
    reset_fabric) echo "+kinds=write,map +reset=fabric +start_last_ps=$reset_last $range" ;;
    *) return 1 ;;
  esac
}
for name in $runs; do
  run_args "$name" > /dev/null || fail "unknown run $name"
  if [ $expect_fail -eq 1 ] && [[ " $defect_runs " != *" $name "* ]]; then
    fail "run $name is not expected to fail, --expect-fail takes $defect_runs"
  fi
done

# Report whether the copies share their RTL
periods=$(printf '%s\n' "${!copies[@]}" | sort -rn)
first=$(echo "$periods" | head -n 1)
for period in $periods; do
  if diff -r -q "${copies[$first]}/rtl" "${copies[$period]}/rtl" > /dev/null; then
    [ "$period" = "$first" ] || echo "bist_access: the RTL of ${copies[$period]} is that of ${copies[$first]}"
  else
    echo "bist_access: the RTL of ${copies[$period]} differs from that of ${copies[$first]}"
  fi
done
if [ $expect_fail -eq 1 ]; then
  echo "bist_access: expecting every run to fail"
fi

# Run each sweep at each period
passed=0
failed=0
summary=()
for period in $periods; do
  copy=${copies[$period]}
  files=$work/files_$period.f
  { ls "$copy"/rtl/*.v "$copy"/tb/macros/*.v; echo "$bench"; } > "$files"
  echo "bist_access: $period ps on $copy"
  for name in $runs; do
    log=$work/${period}ps_$name.log
    args="+period_ps=$period $(run_args "$name")"
    echo "bist_access:   $name: $args"
    start=$(date +%s)
    timeout "$run_timeout" make -s -f tools/sim.mk sim-rtl SIM_FILELIST="$files" SIM_TOP=bist_access_tb \
      SIM_SEED="$seed" SIM_THREADS=4 SIM_LOG="$log" SIM_CACHE="$work/cache" SIM_PLUSARGS="$args" \
      2> "$work/${period}ps_$name.make"
    status=$?
    seconds=$(( $(date +%s) - start ))

    # Read the bench's own verdict
    verdicts=$(grep -c '^BIST_ACCESS ' "$log" 2>/dev/null)
    verdict=$(grep -m 1 '^BIST_ACCESS ' "$log" 2>/dev/null)
    pass_line='^BIST_ACCESS PASS: [0-9]+ cases, 0 failures$'
    fail_line='^BIST_ACCESS FAIL: [0-9]+ cases, [1-9][0-9]* failures, '
    bench_verdict=NONE
    if [ "${verdicts:-0}" -eq 1 ] && [[ $verdict =~ $pass_line ]]; then
      bench_verdict=PASS
    elif [ "${verdicts:-0}" -eq 1 ] && [[ $verdict =~ $fail_line ]]; then
      bench_verdict=FAIL
    fi

    # Judge the run by its status and its verdict
    # A failing run counts as expected only when the bench finished its sweep and its set-up held,
    # so a crash, a time-out or a broken set-up never passes either way.
    if [ $expect_fail -eq 0 ]; then
      judged=FAIL
      [ $status -eq 0 ] && [ $bench_verdict = PASS ] && judged=PASS
    else
      judged=FAIL
      if [ $status -ne 0 ] && [ $status -ne 124 ] && [ $bench_verdict = FAIL ] \
         && [[ $verdict =~ \ setup\ 0$ ]]; then
        judged=PASS
      fi
    fi
    counts=${verdict#BIST_ACCESS }
    note=
    if [ $expect_fail -eq 1 ]; then
      note=" (did not fail as expected)"
      [ $judged = PASS ] && note=" (failed as expected)"
    fi
    printf 'bist_access:   %-14s %s%s  %3d s  %s\n' "$name" "$judged" "$note" "$seconds" "${counts:-no verdict}"
    sed -n 's/^bist_access: \(clk_sample .* cases, .*\)$/      \1/p' "$log" 2>/dev/null
    sed -n 's/^bist_access: \(.* in [0-9]* cases\), by kind.*$/      \1/p' "$log" 2>/dev/null
    sed -n 's/^bist_access: \(longest .*\)$/      \1/p' "$log" 2>/dev/null
    if [ $judged = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      [ -f "$log" ] || echo "      the simulator wrote no log"
      [ -f "$log" ] && [ "${verdicts:-0}" -ne 1 ] && echo "      ${verdicts:-0} verdict lines in $log, one expected"
      [ $status -eq 124 ] && echo "      stopped after $run_timeout s"
      [ $status -ne 0 ] && echo "      exit status $status"
      sed 's/^/      /' "$work/${period}ps_$name.make" 2>/dev/null | head -n 5
      grep -m 5 -e '^ERROR' -e '^FATAL' -e 'rror:' "$log" 2>/dev/null | sed 's/^/      /'
    fi
    summary+=("$period ps, $name: ${counts:-no verdict} ($judged$note)")
  done
done

echo "bist_access: verdicts by period and run$([ $expect_fail -eq 1 ] && echo ', each expected to fail')"
printf '  %s\n' "${summary[@]}"
echo "bist_access: $passed passed, $failed failed"
[ $failed -eq 0 ]
