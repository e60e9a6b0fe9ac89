#!/usr/bin/env bash
# Equivalence of a netlist against the RTL, scan held off

set -u
cd "$(dirname "$0")/.."

flow_build=build/flow
rtl=rtl
work_root=${EQUIVALENCE_BUILD:-build/verif/equivalence}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
lib_dir=$platform/lib/NLDM
netlist=
synth=
stages=
names=
wall=3600
while [ $# -gt 0 ]; do
  case $1 in
    --synth) synth=1; shift ;;
    --netlist) netlist=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    --flow-build) flow_build=$2; shift 2 ;;
    --stages) stages=$2; shift 2 ;;
    --names) names=$2; shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    *) echo "usage: scripts/equivalence.sh [--synth | --netlist FILE.v|FILE.def] [--rtl DIR] [--flow-build DIR] [--stages DIR] [--names FILE] [--wall SECONDS]"
       exit 2 ;;
  esac
done

fail() {
  echo "equivalence: $1"
  echo "equivalence: 0 passed, 1 failed"
  exit 1
}

# Take the last stage of the flow by default
[ -n "$synth" ] && netlist=$flow_build/1_synth/bayeux_tce.v
if [ -z "$netlist" ]; then
  netlist=$(ls "$flow_build"/[0-9]*_*.v "$flow_build"/[0-9]*_*.def 2>/dev/null | sort -t/ -k3 -V | tail -n 1)
  [ -n "$netlist" ] || fail "no netlist in $flow_build"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$rtl/bayeux_tce.v" ] || fail "no RTL top $rtl/bayeux_tce.v"
rtl_files=("$rtl"/*.v)
name=$(basename "$netlist" | sed 's/\.[a-z]*$//')
[ "$name" = bayeux_tce ] && name=synth
work=$work_root/$name
mkdir -p "$work"
echo "equivalence: netlist $netlist, work folder $work"

# Write Verilog from a DEF
case $netlist in
  *.def)
    verilog=$work/from_def.v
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
    ;;
  *) verilog=$netlist ;;
esac

# Copy the netlist with scan_out turned into an internal wire
# The reference has no scan outputs either, so the chains are not compared. A
# register that a metal change made of a spare flip-flop takes the name of
# the RTL register that it implements, from the change's name table, so that
# the proof pairs the two.
[ -z "$names" ] || [ -s "$names" ] || fail "no name table $names"
python3 - "$verilog" "$work/netlist.v" "$names" <<'EOF' || fail "scan_out could not be taken off the netlist"
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r'module\s+bayeux_tce\s*\((.*?)\);', text, re.S)
if not header:
    sys.exit('no module bayeux_tce')
ports = [port.strip() for port in header.group(1).split(',')]
if 'scan_out' not in ports:
    sys.exit('no port scan_out')
ports.remove('scan_out')
text = text[:header.start(1)] + ',\n    '.join(ports) + text[header.end(1):]
text, count = re.subn(r'\boutput\s+\[15:0\]\s+scan_out\s*;', 'wire [15:0] scan_out;', text, count=1)
if count != 1:
    sys.exit('no declaration of scan_out')
if sys.argv[3]:
    rows = [line.split('\t') for line in open(sys.argv[3]).read().splitlines()[1:] if line.strip()]
    for instance, register in rows:
        text, count = re.subn(r'(\s)' + re.escape(instance) + r'(\s*\()', lambda match: match.group(1) + '\\' + register + ' ' + match.group(2), text)
        if count != 1:
            sys.exit(f'{instance} of the name table is not in the netlist once')
        print(f'equivalence: {instance} taken as {register}')
open(sys.argv[2], 'w').write(text)
EOF

# Take the synthesis stages, or make them again when the flow kept none
if [ -z "$stages" ]; then
  if [ -f "$flow_build/1_synth/stages/ladder.txt" ]; then
    stages=$flow_build/1_synth/stages
  else
    echo "equivalence: the flow kept no synthesis stages, so synthesis runs again for them"
    rerun=$work_root/synth_stages
    if [ "$rtl" = rtl ]; then
      tools/equivalence_tool.sh stages "$rerun" || fail "synthesis with stages failed"
    else
      RTL_FILES="${rtl_files[*]}" RTL_INCLUDES=$rtl tools/equivalence_tool.sh stages "$rerun" \
        || fail "synthesis with stages failed"
    fi
    stages=$rerun/1_synth/stages
    if [ -f "$flow_build/1_synth/bayeux_tce.v" ] \
       && cmp -s <(tail -n +2 "$rerun/1_synth/bayeux_tce.v") <(tail -n +2 "$flow_build/1_synth/bayeux_tce.v"); then
      echo "equivalence: the rerun gave the flow's synthesized netlist exactly"
    else
      echo "equivalence: note, the rerun differs from the flow's synthesized netlist, so the stages only guide"
    fi
  fi
fi
echo "equivalence: stages $stages"

# Slow corner libraries of both thresholds and the SRAM views
libs=()
for vt in LVT SLVT; do
  libs+=("$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib.gz "$lib_dir"/asap7sc7p5t_SEQ_${vt}_SS_nldm_2*.lib)
done
for sram in fakeram7_256x32 fakeram_256x64; do
  libs+=("$(ls build/lib/$sram.lib "$lib_dir/$sram.lib" 2>/dev/null | head -n 1)")
done
lib_options=()
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || fail "no library $lib"
  lib_options+=(--lib "$lib")
done

# Run the proof
start=$(date +%s)
tools/equivalence_tool.sh run --work "$work/job" --netlist "$work/netlist.v" --stages "$stages" --wall "$wall" \
  --threads 8 "${lib_options[@]}" -- "${rtl_files[@]}"
status=$?
echo "equivalence: finished in $(( $(date +%s) - start )) s with status $status"
if [ $status -ne 0 ]; then
  echo "equivalence: FAIL"
  echo "equivalence: 0 passed, 1 failed"
  exit 1
fi
echo "equivalence: PASS"
echo "equivalence: 1 passed, 0 failed"
