#!/usr/bin/env bash
# Virus activity of the final netlist

set -u
cd "$(dirname "$0")/.."

netlist=build/flow/final.v
out=
threads=4
period_ns=0.714
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --period-ns) period_ns=$2; shift 2 ;;
    *) echo "usage: scripts/virus_activity.sh [--netlist FILE.v] [--out FILE.saif] [--threads N] [--period-ns NS]"; exit 2 ;;
  esac
done

work=${VIRUS_BUILD:-build/virus_activity}
bench=${VIRUS_BENCH:-tb/bayeux_tce_tb.sv}
macros=${VIRUS_MACROS:-tb/macros}
out=${out:-$work/bayeux_tce_virus.saif}
info=${out%.saif}.txt
mkdir -p "$work" "$(dirname "$out")"
rm -f "$work"/*.log "$out.new" "$info.new"

trace_job=

# Run the bench from the folder that holds its tests/cases, the root by default
# The runs then take every path from the root, so the work folder and the SAIF
# are named in full.
case_root=${VIRUS_CASE_ROOT:-}
tools=tools
if [ -n "$case_root" ]; then
  tools=$(pwd)/tools
  work=$(realpath -m "$work")
  out=$(realpath -m "$out")
  info=${out%.saif}.txt
fi
in_cases() {
  if [ -n "$case_root" ]; then
    (cd "$case_root" && "$@")
  else
    "$@"
  fi
}

fail() {
  [ -n "$trace_job" ] && { kill -- -"$trace_job" 2> /dev/null; wait "$trace_job" 2> /dev/null; }
  echo "virus_activity: $1"
  echo "virus_activity: 0 passed, 1 failed"
  exit 1
}

activity() {
  make -s -f "$tools/activity.mk" "$@" ACTIVITY_THREADS="$threads" ACTIVITY_TOP=bayeux_tce_tb \
    ACTIVITY_SCOPE=bayeux_tce_tb.dut ACTIVITY_OBJ="$work/obj" ACTIVITY_PLUSARGS="+test=virus +period_ns=$period_ns"
}

# Collect the cell and SRAM models with the netlist
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -f "$bench" ] || fail "no testbench $bench"
[ -z "$case_root" ] || [ -d "$case_root/tests/cases/virus" ] || fail "no cases $case_root/tests/cases/virus"
if [ -n "${VIRUS_MODELS:-}" ]; then
  models=$VIRUS_MODELS
else
  models=$(scripts/scan_shift.sh --models-only) || fail "cell models could not be made"
fi
[ -s "$models" ] || fail "no model list $models"
files=$work/files.f
{ grep -v -e '^tb/macros/' -e "^$macros/" "$models"; ls "$macros"/fakeram*.v; echo "$netlist"; echo "$bench"; } > "$files"
echo "virus_activity: netlist $netlist, $(wc -l < "$files") files"

# Start the traces of the window, which open and close on the bench's marks
# They take the longest, so they run while the bench is built and judged.
start=$(date +%s)
activity activity-build-trace ACTIVITY_FILELIST="$files" ACTIVITY_LOG="$work/build_trace.log" \
  || { tail -n 20 "$work/build_trace.log"; fail "trace build failed, see $work/build_trace.log"; }
echo "virus_activity: tracing virus_from_ns to virus_to_ns in the background, logs $work/window*.log"
set -m
in_cases activity activity-trace ACTIVITY_FROM_MARK=virus_from_ns ACTIVITY_TO_MARK=virus_to_ns ACTIVITY_SAIF="$out.new" \
  ACTIVITY_LOG="$work/window.log" > "$work/trace.log" 2>&1 &
trace_job=$!
set +m

# Build the bench and run the virus test
echo "virus_activity: building the bench, log $work/build.log"
activity activity-build-bench ACTIVITY_FILELIST="$files" ACTIVITY_LOG="$work/build.log" \
  || { tail -n 20 "$work/build.log"; fail "build failed, see $work/build.log"; }
echo "virus_activity: built in $(( $(date +%s) - start )) s"
log=$work/run.log
in_cases activity activity-run ACTIVITY_LOG="$log"
status=$?
grep '^FIGURE ' "$log" | sed 's/^/  /'
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -q 'BENCH FAIL' "$log"; then
  grep 'BENCH FAIL' "$log" | head -n 5 | sed 's/^/  /'
  fail "bench failed with status $status, see $log"
fi
echo "virus_activity: bench passed, log $log"

# Read the window that the bench printed
from_ns=$(awk '$1 == "FIGURE" && $2 == "virus_from_ns" { print $3 }' "$log")
to_ns=$(awk '$1 == "FIGURE" && $2 == "virus_to_ns" { print $3 }' "$log")
number='^[0-9]+(\.[0-9]+)?$'
[[ $from_ns =~ $number ]] || fail "no single FIGURE virus_from_ns in $log"
[[ $to_ns =~ $number ]] || fail "no single FIGURE virus_to_ns in $log"
awk "BEGIN { exit !($to_ns > $from_ns) }" || fail "window $from_ns to $to_ns ns does not rise"
window_ns=$(awk "BEGIN { printf \"%.3f\", $to_ns - $from_ns }")
cycles=$(awk "BEGIN { printf \"%.1f\", ($to_ns - $from_ns) / $period_ns }")
echo "virus_activity: window $from_ns to $to_ns ns, $window_ns ns, $cycles cycles"

# Wait for the traces and hold them to the printed window
echo "virus_activity: waiting for the traces"
wait "$trace_job"
status=$?
trace_job=
cat "$work/trace.log"
[ $status -eq 0 ] || fail "traced runs failed, see $work/window.log and $work/window_start.log"
for traced in "$work/window.log" "$work/window_start.log"; do
  grep -q 'BENCH FAIL' "$traced" && fail "bench failed in the traced run, see $traced"
  grep -q "^activity_window: tracing from $from_ns ns" "$traced" || fail "trace in $traced did not open at $from_ns ns"
done
grep -q "^activity_window: stopped at $to_ns ns" "$work/window.log" || fail "trace in $work/window.log did not close at $to_ns ns"
activity activity-window ACTIVITY_FROM_NS="$from_ns" ACTIVITY_TO_NS="$to_ns" ACTIVITY_SAIF="$out.new" \
  ACTIVITY_NOTE="Virus window of $netlist, written by scripts/virus_activity.sh" || fail "no SAIF of the window"

# Count the nets
nets=$(grep -c '(TC [0-9]*))$' "$out.new")
[ "$nets" -gt 0 ] || fail "$out.new holds no net"
toggles=$(awk '/\(TC [0-9]+\)\)$/ { sub(/.*\(TC /, ""); total += $1 } END { print total + 0 }' "$out.new")
echo "virus_activity: $nets nets, $toggles transitions in the window"

# Describe the run beside the SAIF
commit=$(git rev-parse --short=12 HEAD 2> /dev/null || echo unknown)
tree=modified
[ -z "$(git status --porcelain 2> /dev/null)" ] && tree=clean
{
  echo "# Virus activity of bayeux_tce, written by scripts/virus_activity.sh"
  echo "saif $(basename "$out")"
  echo "scope bayeux_tce_tb/dut"
  echo "from_ns $from_ns"
  echo "to_ns $to_ns"
  echo "window_ns $window_ns"
  echo "cycles $cycles"
  echo "period_ns $period_ns"
  echo "nets $nets"
  echo "transitions $toggles"
  echo "netlist $netlist"
  echo "netlist_sha256 $(sha256sum < "$netlist" | cut -c1-64)"
  echo "run scripts/virus_activity.sh +test=virus +period_ns=$period_ns, cases ${case_root:+$case_root/}tests/cases/virus"
  echo "simulator $(make -s -f tools/activity.mk activity-version | head -n 1)"
  echo "commit $commit"
  echo "tree $tree"
  echo "bench_log $log"
  grep -e '^FIGURE ' -e '^BENCH PASS$' "$log"
} > "$info.new"
mv -f "$out.new" "$out"
mv -f "$info.new" "$info"
echo "virus_activity: wrote $out and $info in $(( $(date +%s) - start )) s"
echo "virus_activity: 1 passed, 0 failed"
