#!/usr/bin/env bash
# Scan shift simulation of the final netlist

set -u
cd "$(dirname "$0")/.."

netlist=
report=
bench=tests/scan_shift/scan_shift_tb.sv
seed=${SEED:-1}
models_only=0
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --report) report=$2; shift 2 ;;
    --bench) bench=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --models-only) models_only=1; shift ;;
    *) echo "usage: scripts/scan_shift.sh [--netlist FILE.v|FILE.def] [--report FILE] [--bench FILE] [--seed N] | --models-only"
       exit 2 ;;
  esac
done

work=${SCAN_SHIFT_BUILD:-build/verif/scan_shift}
models=${SCAN_SHIFT_MODELS:-build/verif/models}
macros=${SCAN_SHIFT_MACROS:-tb/macros}
flow_build=build/flow
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
lib_dir=$platform/lib/NLDM
mkdir -p "$work" "$models"

fail() {
  echo "scan_shift: $1" >&2
  [ $models_only -eq 1 ] || echo "scan_shift: 0 passed, 1 failed"
  exit 1
}

# Write models of the LVT and SLVT cells from their typical Liberty
# The kit ships behavioural models for RVT alone. Liberty gives no function
# for the clock gates, so their models are written below.
make_models() {
  local vt files
  for vt in LVT SLVT; do
    files=$(ls "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_2*.lib.gz \
               "$lib_dir"/asap7sc7p5t_SEQ_${vt}_TT_nldm_2*.lib | tr '\n' ' ') || return 1
    # shellcheck disable=SC2086
    yosys -q -p "read_liberty -ignore_miss_func $files; write_verilog -noattr $models/cells_$vt.v" \
      > "$models/yosys_$vt.log" 2>&1 || return 1
  done

  # Latch the enable while the clock is low, as the gate does
  local cell
  for cell in $(grep -ho 'cell *( *ICG[A-Za-z0-9]*_ASAP7_75t_\(L\|SL\) *)' "$lib_dir"/asap7sc7p5t_SEQ_{LVT,SLVT}_TT_nldm_2*.lib \
                | sed 's/cell *( *\([A-Za-z0-9_]*\) *)/\1/' | sort -u); do
    cat <<EOF
module $cell (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
  done > "$models/clock_gates.v"
  grep -q '^module ICGx1_ASAP7_75t_L ' "$models/clock_gates.v" || return 1

  # Give the physical cells empty models
  grep -ho '^MACRO \(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]*' "$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
    | awk '{print "module " $2 " ();\nendmodule"}' > "$models/physical.v"

  {
    ls "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v
    echo "$models/cells_LVT.v"
    echo "$models/cells_SLVT.v"
    echo "$models/clock_gates.v"
    echo "$models/physical.v"
    ls "$macros"/fakeram*.v
  } > "$models/models.f"
}

if [ ! -s "$models/models.f" ] || [ "$models/models.f" -ot "$0" ]; then
  echo "scan_shift: writing cell models into $models" >&2
  make_models || { rm -f "$models/models.f"; fail "cell models could not be written, see $models"; }
fi
# Print the model list for other benches
if [ $models_only -eq 1 ]; then
  echo "$models/models.f"
  exit 0
fi

# Take the last stage of the flow and its stitch log by default
if [ -z "$netlist" ]; then
  netlist=$(ls "$flow_build"/[0-9]*_*.v "$flow_build"/[0-9]*_*.def 2>/dev/null | sort -t/ -k3 -V | tail -n 1)
  [ -n "$netlist" ] || fail "no netlist in $flow_build"
  if [ -z "$report" ] && [ -f "$flow_build/logs/scan_stitch.log" ]; then
    report=$flow_build/logs/scan_stitch.log
  fi
fi
[ -f "$netlist" ] || fail "no netlist $netlist"
echo "scan_shift: netlist $netlist"

# Write Verilog from a DEF
case $netlist in
  *.def)
    verilog=$work/netlist.v
    cat > "$work/def_to_verilog.tcl" <<EOF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_\${vt}_1x_220121a.lef
}
foreach sram {fakeram7_256x32 fakeram_256x64} {
  read_lef $platform/lef/\$sram.lef
}
read_def $netlist
write_verilog $verilog
EOF
    openroad -no_init -no_splash -exit -threads 4 "$work/def_to_verilog.tcl" > "$work/def_to_verilog.log" 2>&1 \
      || fail "DEF could not be read, see $work/def_to_verilog.log"
    [ -s "$verilog" ] || fail "no Verilog written from $netlist"
    ;;
  *) verilog=$netlist ;;
esac

# Count the scan registers
scan_flops=$(grep -c '^ *SDFH[A-Za-z0-9_]* ' "$verilog")
[ "$scan_flops" -gt 0 ] || fail "no scan registers in $verilog"
echo "scan_shift: $scan_flops scan registers"

# Run the simulator
files=$work/files.f
[ -f "$bench" ] || fail "no testbench $bench"
{ cat "$models/models.f"; echo "$verilog"; echo "$bench"; } > "$files"
log=$work/run.log
rm -f "$log"
echo "scan_shift: simulating with seed $seed, log $log"
start=$(date +%s)
make -s -f tools/sim.mk sim-netlist SIM_FILELIST="$files" SIM_TOP=scan_shift_tb SIM_SEED="$seed" \
  SIM_LOG="$log" SIM_CACHE="$work/cache" SIM_PLUSARGS="+max_length=$scan_flops +scan_flops=$scan_flops"
status=$?
echo "scan_shift: simulator finished in $(( $(date +%s) - start )) s with status $status"
[ -f "$log" ] || fail "the simulator wrote no log"
grep '^scan_shift: ' "$log" | grep -v ' passed, ' | sed 's/^/  /'
grep -m 20 '.scan_shift: ' "$log" | sed 's/^/  /'
summary=$(grep '^scan_shift: [0-9]* passed, [0-9]* failed$' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$summary" ] || ! grep -q '^SCAN_SHIFT PASS$' "$log"; then
  grep -q '^SCAN_SHIFT ' "$log" || tail -n 5 "$log" | sed 's/^/  /'
  echo "scan_shift: FAIL, see $log"
  echo "${summary:-scan_shift: 0 passed, 1 failed}"
  exit 1
fi
passed=$(echo "$summary" | sed 's/^scan_shift: \([0-9]*\) passed.*/\1/')
failed=$(echo "$summary" | sed 's/.* \([0-9]*\) failed$/\1/')

# Compare the lengths with the flow's chain report
if [ -n "$report" ]; then
  [ -f "$report" ] || fail "no chain report $report"
  sed -n 's/.*chain *\([0-9][0-9]*\) .* \([0-9][0-9]*\) registers.*/\1 \2/p' "$report" | sort -n > "$work/report.txt"
  sed -n 's/^scan_shift: chain \([0-9]*\) length \([0-9]*\) .*/\1 \2/p' "$log" | sort -n > "$work/measured.txt"
  [ -s "$work/report.txt" ] || fail "no chain lengths in $report"
  differ=$(join -a 1 -a 2 -e none -o 0,1.2,2.2 "$work/report.txt" "$work/measured.txt" | awk '$2 != $3')
  if [ -n "$differ" ]; then
    echo "scan_shift: chain lengths differ from $report (chain, report, simulation):"
    echo "$differ" | sed 's/^/  /'
    count=$(echo "$differ" | wc -l)
    passed=$(( passed > count ? passed - count : 0 ))
    failed=$(( failed + count ))
  else
    echo "scan_shift: chain lengths agree with $report"
  fi
fi

if [ "$failed" -ne 0 ]; then
  echo "scan_shift: FAIL"
else
  echo "scan_shift: PASS"
fi
echo "scan_shift: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
