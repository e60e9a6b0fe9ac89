#!/usr/bin/env bash
# Equivalence check commands

set -u
cd "$(dirname "$0")/.."

CHECK_CMD=eqcheck
REF_CMD="gatesyn ref"
TOP=bayeux_tce
SCAN_OUTPUTS=scan_out
CLOCKS="'clk_sample', 'hclk'"

die() {
  echo "eqcheck.sh: $1" >&2
  exit 5
}

# Rerun synthesis with the stages that guide the checker
# The stages do not change the netlist, so OUT/1_synth/TOP.v must equal the
# flow's own netlist of the same sources byte for byte.
stages() {
  local out=$1
  mkdir -p "$out"
  cat > "$out/synth_stages.tcl" <<'EOF'
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::env(SYNTH_OUT)/stages
}
source tools/synth.tcl
EOF
  make -s BUILD="$out" LIB_BUILD="$out/lib" SYNTH_SCRIPT="$out/synth_stages.tcl" "$out/1_synth/$TOP.v" \
    || die "synthesis with stages failed, see $out/logs/synth.log"
  [ -f "$out/1_synth/stages/ladder.txt" ] || die "synthesis wrote no stages into $out/1_synth/stages"
}

run() {
  local work= netlist= stages_dir= wall=3600 threads=8 golden_x=free libs=()
  while [ $# -gt 0 ]; do
    case $1 in
      --work) work=$2; shift 2 ;;
      --netlist) netlist=$2; shift 2 ;;
      --stages) stages_dir=$2; shift 2 ;;
      --wall) wall=$2; shift 2 ;;
      --threads) threads=$2; shift 2 ;;
      --x-dont-care) golden_x=dont_care; shift ;;
      --lib) libs+=("$(readlink -f "$2")"); shift 2 ;;
      --) shift; break ;;
      *) die "unknown argument $1" ;;
    esac
  done
  [ -n "$work" ] && [ -f "$netlist" ] && [ ${#libs[@]} -gt 0 ] && [ $# -gt 0 ] || die "run needs --work, --netlist, --lib and RTL files"
  local rtl_files=("$@") lib

  # The checker refuses paths through links and inputs in its own folder
  mkdir -p "$work"
  work=$(readlink -f "$work")
  rm -rf "$work/in" "$work"/eqcheck.work.* "$work"/{job.yaml,run.out,check.log,report.json,ref.log}
  mkdir -p "$work/in"
  cp "$netlist" "$work/in/netlist.v"
  for lib in "${libs[@]}"; do
    [ -f "$lib" ] || die "no library $lib"
  done

  # Write the reference without the scan outputs
  local lib_options=()
  for lib in "${libs[@]}"; do
    lib_options+=(--lib "$lib")
  done
  echo "eqcheck.sh: writing the reference from ${#rtl_files[@]} files"
  $REF_CMD --top $TOP "${lib_options[@]}" --remove-port $SCAN_OUTPUTS --threads "$threads" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl_files[@]}" > "$work/ref.log" 2>&1 \
    || die "the reference could not be written, see $work/ref.log"

  # Hold the netlist to every value an x of the reference can take, unless told otherwise
  # Where the findings show x, a difference on such a point can be a don't-care of the RTL.
  local x_findings
  x_findings=$(grep -c '^\(x\|undriven\|full_case\|parallel_case\) ' "$work/in/ref.findings")
  if [ "$x_findings" -gt 0 ]; then
    echo "eqcheck.sh: the reference holds x ($x_findings findings), golden_x is $golden_x"
  fi

  local hints=
  if [ -n "$stages_dir" ]; then
    [ -f "$stages_dir/ladder.txt" ] || die "no stages in $stages_dir"
    cp -r "$stages_dir" "$work/in/stages"
    hints="hints: ['in/stages']"
  fi

  local lib_list
  lib_list=$(printf "'%s', " "${libs[@]}")
  cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$CLOCKS]
control_rule: off
constants: {scan_en: 0}
$hints
budget_wall_s: $wall
threads: $threads
report_json: 'report.json'
log_file: 'check.log'
EOF

  # Run the checker in its folder
  echo "eqcheck.sh: checking in $work, budget $wall s"
  local status
  (cd "$work" && $CHECK_CMD --config job.yaml > run.out 2>&1)
  status=$?
  grep -v 'the search is at work' "$work/run.out" | tail -n 8 | sed 's/^/  /'

  # Only tap, filler and decap cells may be dropped from the netlist
  local dropped physical
  dropped=$(grep -o 'instances dropped: [0-9]* in the golden, [0-9]* in the candidate' "$work/run.out" | tail -n 1)
  physical=$(grep -c '^ *\(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]* ' "$work/in/netlist.v")
  if [ $status -eq 0 ] && [ "${dropped:-instances dropped: 0 in the golden, 0 in the candidate}" \
       != "instances dropped: 0 in the golden, $physical in the candidate" ]; then
    echo "eqcheck.sh: ${dropped}, but the netlist has $physical physical cells"
    status=6
  fi
  case $status in
    0) echo "eqcheck.sh: equivalent" ;;
    1) echo "eqcheck.sh: not equivalent, see $work/check.log" ;;
    2) echo "eqcheck.sh: no answer within the budget, see $work/check.log" ;;
    3) echo "eqcheck.sh: the netlist was refused, see $work/run.out" ;;
    4) echo "eqcheck.sh: the job, a library or the reference was refused, see $work/run.out" ;;
    6) echo "eqcheck.sh: the proof left out cells that are not physical" ;;
    *) echo "eqcheck.sh: the checker could not run (status $status), see $work/run.out" ;;
  esac
  return $status
}

case ${1:-} in
  stages) shift; stages "$@" ;;
  run) shift; run "$@" ;;
  version) $CHECK_CMD --version ;;
  *) die "usage: tools/equivalence_tool.sh stages OUT | run --work DIR --netlist FILE [--stages DIR] [--wall S] [--threads N] [--x-dont-care] --lib FILE... -- RTL_FILES... | version" ;;
esac
