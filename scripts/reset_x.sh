#!/usr/bin/env bash
# Four-state reset simulation

set -u
cd "$(dirname "$0")/.."

rtl=rtl
macros=tb/macros
netlist=
bench=tests/reset_x/reset_x_tb.sv
seed=${SEED:-1}
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --bench) bench=$2; shift 2 ;;
    --macros) macros=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "usage: scripts/reset_x.sh [--rtl DIR | --netlist FILE] [--bench FILE] [--macros DIR] [--seed N]"; exit 2 ;;
  esac
done

work=${RESET_X_BUILD:-build/verif/reset_x}
mkdir -p "$work"
log=$work/run.log
rm -f "$log"

fail() {
  echo "reset_x: $1"
  echo "reset_x: 0 passed, 1 failed"
  exit 1
}

# Collect the sources
files=$work/files.f
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  models=$(scripts/scan_shift.sh --models-only) || fail "cell models could not be made"
  { cat "$models"; echo "$netlist"; } > "$files"
  target=sim-netlist
  echo "reset_x: netlist $netlist"
else
  [ -f "$rtl/bayeux_tce.v" ] || fail "no RTL top $rtl/bayeux_tce.v"
  { ls "$rtl"/*.v "$macros"/*.v; } > "$files"
  target=sim-rtl
  echo "reset_x: RTL in $rtl, $(wc -l < "$files") files"
fi
[ -f "$bench" ] || fail "no testbench $bench"
echo "$bench" >> "$files"

# Run the simulator
echo "reset_x: simulating with seed $seed, log $log"
start=$(date +%s)
make -s -f tools/sim.mk "$target" SIM_FILELIST="$files" SIM_TOP=reset_x_tb SIM_SEED="$seed" \
  SIM_LOG="$log" SIM_CACHE="$work/cache"
status=$?
echo "reset_x: simulator finished in $(( $(date +%s) - start )) s with status $status"

# Judge the log
[ -f "$log" ] || fail "the simulator wrote no log"
grep '^reset_x: ' "$log" | sed 's/^/  /'
grep -m 10 '.reset_x: ' "$log" | sed 's/^/  /'
if [ $status -ne 0 ] || ! grep -q '^RESET_X PASS$' "$log" || grep -q '^RESET_X FAIL' "$log"; then
  grep -q '^RESET_X ' "$log" || tail -n 5 "$log" | sed 's/^/  /'
  fail "FAIL, see $log"
fi
echo "reset_x: PASS"
echo "reset_x: 1 passed, 0 failed"
