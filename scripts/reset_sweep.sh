#!/usr/bin/env bash
# Gate-level sample reset sweep with routed delays

set -u
cd "$(dirname "$0")/.."

netlist=build/ted_mute/final.v
macros=build/ted_mute/src/tb/macros
bench=tests/reset_sweep/reset_sweep_tb.sv
corners="ss ff"
cases="a b"
offset_count=72
offset_list=
events=1f
sample_period=714
reset_length=17136
period_given=
reset_given=
sdc=
jobs=${RESET_SWEEP_JOBS:-7}
run_timeout=900
cut=
declare -A sdf=()

usage() {
  echo "usage: scripts/reset_sweep.sh --sdf CORNER=FILE ... --sdc FILE [--sample-period PS --reset-length PS]"
  echo "       [--netlist FILE.v] [--macros DIR] [--bench FILE] [--corners 'ss ff'] [--cases 'a b']"
  echo "       [--offsets N | --offset-list 'PS ...'] [--events HEX] [--jobs N] [--timeout S] [--cut-disarm EVENT]"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --sdf) [ $# -ge 2 ] && [[ $2 == *=* ]] || usage; sdf[${2%%=*}]=${2#*=}; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --sample-period) sample_period=$2; period_given=1; shift 2 ;;
    --reset-length) reset_length=$2; reset_given=1; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --macros) macros=$2; shift 2 ;;
    --bench) bench=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    --offsets) offset_count=$2; shift 2 ;;
    --offset-list) offset_list=$2; shift 2 ;;
    --events) events=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --timeout) run_timeout=$2; shift 2 ;;
    --cut-disarm) cut=$2; shift 2 ;;
    *) usage ;;
  esac
done

work=${RESET_SWEEP_BUILD:-build/reset_sweep}
models=$work/models
runs=$work/runs
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
hclk_period=2000
event_names=(record_done record_dropped fit_done fit_error lock_lost)
mkdir -p "$models" "$runs"

fail() {
  echo "reset_sweep: $1"
  echo "reset_sweep: 0 passed, 1 failed"
  exit 1
}

# Check the inputs
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$bench" ] || fail "no testbench $bench"
ls "$macros"/fakeram*.v > /dev/null 2>&1 || fail "no SRAM models in $macros"
[ "$jobs" -ge 1 ] 2>/dev/null || fail "jobs must be a whole number from 1"
for corner in $corners; do
  [ -n "${sdf[$corner]:-}" ] || fail "no SDF given for corner $corner"
  [ -s "${sdf[$corner]}" ] || fail "no SDF ${sdf[$corner]}"
  case $corner in
    ss) ;;
    ff) ;;
    *) fail "corner $corner, ss or ff expected" ;;
  esac
done
for sweep_case in $cases; do
  [ "$sweep_case" = a ] || [ "$sweep_case" = b ] || fail "case $sweep_case, a or b expected"
done

# Check the sample period and the reset length
# Every grade's reset minimum is at least 24 clk_sample and 8 hclk cycles, and
# a period of its own comes with a reset length of its own.
[[ $sample_period =~ ^[1-9][0-9]*$ ]] || fail "sample period $sample_period, a whole number of ps expected"
[[ $reset_length =~ ^[1-9][0-9]*$ ]] || fail "reset length $reset_length, a whole number of ps expected"
[ -z "$period_given" ] || [ -n "$reset_given" ] || fail "a sample period needs its reset length (--reset-length)"
reset_floor=$(( 24 * sample_period > 8 * hclk_period ? 24 * sample_period : 8 * hclk_period ))
[ "$reset_length" -ge "$reset_floor" ] \
  || fail "reset length $reset_length ps, under 24 clk_sample and 8 hclk cycles ($reset_floor ps)"

# Compare the period with clk_sample in the constraints that the SDFs were timed with
# The sweep would pass at another period without testing the layout's own, so
# it stops here before anything runs.
[ -n "$sdc" ] || fail "no constraints of the SDFs given (--sdc)"
[ -s "$sdc" ] || fail "no constraints $sdc"
timed=$(awk '$1 == "create_clock" && / -name \{?clk_sample\}? / {
  for (i = 2; i < NF; i++) if ($i == "-period") print $(i + 1)
}' "$sdc")
[ "$(echo "$timed" | grep -c .)" -eq 1 ] || fail "$(echo "$timed" | grep -c .) periods of clk_sample in $sdc, one expected"
for corner in $corners; do
  [ "${sdf[$corner]}" -nt "$sdc" ] || fail "${sdf[$corner]} is not newer than $sdc, so it may not be timed with it"
done
awk -v a="$sample_period" -v b="$timed" 'BEGIN { exit !(b ~ /^[0-9.]+$/ && (a - b) ^ 2 < 1e-6) }' \
  || fail "sample period $sample_period ps differs from clk_sample's $timed ps in $sdc, which the SDFs were timed with"
echo "reset_sweep: clk_sample period $sample_period ps as in $sdc, rst_sample_n held low $reset_length ps"

# Write LVT and SLVT models from the kit's RVT models
# Each cell keeps its function, pins and specify block under the new suffix.
# The kit's 10 ps precision would round the delays, so the models take 1 ps.
make_models() {
  local file base tag vt
  rm -f "$models"/*.v
  for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v; do
    base=$(basename "$file" .v)
    for tag in L SL; do
      vt=LVT
      [ $tag = SL ] && vt=SLVT
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g" -e 's#^`timescale 1ns/10ps#`timescale 1ns/1ps#' "$file" \
        > "$models/${base/RVT/$vt}.v" || return 1
    done
  done
  ls "$models"/asap7sc7p5t_*_{LVT,SLVT}_*.v > "$models/models.f" || return 1
}

if [ ! -s "$models/models.f" ] || [ "$models/models.f" -ot "$0" ]; then
  echo "reset_sweep: writing LVT and SLVT models from the kit's RVT models into $models"
  make_models || { rm -f "$models/models.f"; fail "the models could not be written"; }
fi
grep -q '^`timescale 1ns/10ps' "$models"/*.v && fail "a model kept the kit's 10 ps precision"

# Check that every master of the netlist has a model
# The clock gates come from the kit's own models, whose specify blocks time
# CLK to GCLK, and the SRAMs from their behavioural models, timed at their pins.
awk '$1 ~ /_ASAP7_75t_/ {print $1}' "$netlist" | sort -u > "$work/masters.txt"
cat $(cat "$models/models.f") | sed -n 's/^module \([A-Za-z0-9_]*\) .*/\1/p' | sort -u > "$work/modeled.txt"
missing=$(comm -23 "$work/masters.txt" "$work/modeled.txt")
[ -z "$missing" ] || fail "no model for $(echo "$missing" | wc -l) masters, first $(echo "$missing" | head -n 1)"
echo "reset_sweep: $(wc -l < "$work/masters.txt") cell masters, each with a model; $(grep -c '^ICG' "$work/masters.txt") clock-gate masters"

# Cut the disarm of one receiver in a copy of the netlist
# The gate that reads the ready flag's synchronizer in front of the status
# register gets that input tied as if the sample side were ready, so the
# receiver stays armed through a sample reset. The router may have put
# buffers after the synchronizer, so their copies of the flag count as well.
if [ -n "$cut" ]; then
  bit=-1
  for index in "${!event_names[@]}"; do
    [ "${event_names[$index]}" = "$cut" ] && bit=$index
  done
  [ $bit -ge 0 ] || fail "no event $cut"
  python3 - "$netlist" "$work/netlist_cut.v" "$bit" > "$work/cut.txt" <<'EOF' || fail "the disarm of $cut could not be cut"
import re
import sys

source, target, bit = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
cells = {}
drivers = {}
for match in re.finditer(r'^ (\w+) (\\\S+ |\S+) \((.*?)\);$', text, re.M | re.S):
    pins = dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', match.group(3)))
    name = match.group(2).strip()
    cells[name] = (match.group(1), pins, match.start(), match.end())
    if 'Y' in pins:
        drivers[pins['Y']] = name

ready = {cells['\\u_regs.u_sync_sample_ready.sync_q$_DFF_P_'][1]['QN']}
while True:
    copies = {pins['Y'] for master, pins, _, _ in cells.values()
              if re.match(r'(BUF|HB)', master) and pins.get('A') in ready and 'Y' in pins}
    if copies <= ready:
        break
    ready |= copies
front = drivers[cells[f'\\u_regs.irq_status[{bit}]$_DFF_P_'][1]['D']]
gates = sorted({drivers[net] for net in cells[front][1].values() if net in drivers
                and ready & set(cells[drivers[net]][1].values())})
if len(gates) != 1:
    sys.exit(f'{len(gates)} gates read the ready flag in front of irq_status[{bit}]')
master, pins, start, end = cells[gates[0]]
tied = [pin for pin, net in pins.items() if net in ready and pin != 'Y']
body = text[start:end]
for pin in tied:
    body = body.replace(f'.{pin}({pins[pin]})', f".{pin}(1'b0)")
open(target, 'w').write(text[:start] + body + text[end:])
print(f'{gates[0]} {master} {" ".join(tied)}')
EOF
  netlist=$work/netlist_cut.v
  echo "reset_sweep: disarm of $cut cut in $netlist, tied low: $(cat "$work/cut.txt")"
fi

# Take the probe cell's delays from each corner's SDF
# The bench times the ready flag's register from its clock pin to its output.
declare -A probe=()
for corner in $corners; do
  values=$(grep -A 3 'INSTANCE u_regs\\.sample_up\\$_DFF_P_)' "${sdf[$corner]}" \
           | sed -n 's/.*IOPATH CLK QN (\([0-9.]*\)::\([0-9.]*\)) (\([0-9.]*\)::\([0-9.]*\)).*/\1 \2 \3 \4/p')
  [ -n "$values" ] || fail "no delay of u_regs.sample_up in ${sdf[$corner]}"
  read -r rise_min rise_max fall_min fall_max <<< "$values"
  if [ "$corner" = ss ]; then
    probe[$corner]="$rise_max $fall_max"
  else
    probe[$corner]="$rise_min $fall_min"
  fi
  echo "reset_sweep: $corner SDF gives u_regs.sample_up CLK to QN ${probe[$corner]} ps (rising, falling)"
done

# Find the specify paths of the netlist's cells that an SDF leaves without a value
# Paths are matched by condition, input and output on one instance of each
# master, since every instance of a master carries the same entries.
for corner in $corners; do
  python3 - "$models" "${sdf[$corner]}" "$netlist" > "$work/coverage_$corner.txt" <<'EOF' \
    || fail "the specify paths could not be compared with ${sdf[$corner]}"
import collections
import glob
import re
import sys

models, sdf, netlist = sys.argv[1:4]


def condition(text):
    return re.sub(r'[\s()]', '', text or '')


paths = {}
for file in sorted(glob.glob(models + '/*.v')):
    for module in re.finditer(r'^module\s+(\w+).*?^endmodule', open(file).read(), re.M | re.S):
        block = re.search(r'specify(.*?)endspecify', module.group(0), re.S)
        found = set()
        for path in re.finditer(r'(?:if\s*\((.*?)\)\s*|ifnone\s*)?\(\s*(?:posedge|negedge)?\s*(\w+)\s*=>\s*\(?\s*(\w+)',
                                block.group(1) if block else ''):
            found.add((condition(path.group(1)), path.group(2), path.group(3)))
        paths[module.group(1)] = found

counts = collections.Counter(re.findall(r'^\s*(\w+_ASAP7_75t_\w+)\s', open(netlist).read(), re.M))
entries = {}
for cell in re.finditer(r'\(CELLTYPE "(\w+)"\)(.*?)\n \)', open(sdf).read(), re.S):
    if cell.group(1) in entries:
        continue
    entries[cell.group(1)] = {(condition(entry.group(1)), entry.group(2), entry.group(3)) for entry in re.finditer(
        r'(?:\(COND ((?:[^()]|\([^()]*\))*)\s*\n\s*)?\(IOPATH (?:\((?:posedge|negedge) )?(\w+)\)? (\w+)', cell.group(2))}

total = lacking = 0
for master, count in sorted(counts.items()):
    if master not in paths:
        sys.exit(f'no model of {master}')
    lack = sorted(paths[master] - entries.get(master, set()))
    total += len(paths[master]) * count
    lacking += len(lack) * count
    if lack:
        print(f'lacking {master} {count} {len(lack)} ' + ' '.join(f'{a}->{b}' for _, a, b in lack))
print(f'paths {total} {lacking}')
EOF
  read -r _ path_count path_lacking <<< "$(tail -n 1 "$work/coverage_$corner.txt")"
  echo "reset_sweep: $corner SDF leaves $path_lacking of the netlist's $path_count specify paths without a value"
  grep '^lacking ' "$work/coverage_$corner.txt" | head -n 5 | sed 's/^lacking /  /'
done

# Spread the offsets over one clk_sample cycle, and the hclk phase with them
if [ -z "$offset_list" ]; then
  [ "$offset_count" -ge 1 ] 2>/dev/null || fail "offset count must be a whole number from 1"
  offset_list=$(for ((index = 0; index < offset_count; index++)); do echo $(( index * sample_period / offset_count )); done)
fi
offset_list=$(echo $offset_list)
for offset in $offset_list; do
  [[ $offset =~ ^[0-9]+$ ]] && [ "$offset" -lt "$sample_period" ] || fail "offset $offset, 0 to $(( sample_period - 1 )) ps expected"
done
step=0
previous=
for offset in $offset_list $(( $(echo "$offset_list" | awk '{print $1}') + sample_period )); do
  [ -n "$previous" ] && [ $(( offset - previous )) -gt $step ] && step=$(( offset - previous ))
  previous=$offset
done
echo "reset_sweep: $(echo "$offset_list" | wc -w) offsets from a clk_sample edge, largest step $step ps around the cycle"

# List the runs
: > "$work/runs.txt"
index=0
for offset in $offset_list; do
  phase=$(( index * 1237 % hclk_period ))
  for corner in $corners; do
    for sweep_case in $cases; do
      echo "$corner $sweep_case $offset $phase" >> "$work/runs.txt"
    done
  done
  index=$((index + 1))
done
total=$(wc -l < "$work/runs.txt")
rm -f "$runs"/*
{ cat "$models/models.f"; ls "$macros"/fakeram*.v; echo "$netlist"; echo "$bench"; } > "$work/files.f"
echo "reset_sweep: $total runs of $netlist on $jobs threads, corners $corners, cases $cases, events $events in case a"

# Run and judge one simulation
run_one() {
  local corner=$1 sweep_case=$2 offset=$3 phase=$4
  local name values status seconds verdict result annotation problem line rise fall
  name=${corner}_${sweep_case}_$(printf '%03d' "$offset")
  values=max
  [ "$corner" = ff ] && values=min
  seconds=$(date +%s)
  timeout -k 30 "$run_timeout" make -s -f tools/sim.mk sim-netlist-timed SIM_FILELIST="$work/files.f" SIM_TOP=reset_sweep_tb \
    SIM_THREADS=1 SIM_LOG="$runs/$name.log" SIM_SDF_FILE="${sdf[$corner]}" SIM_SDF_SCOPE=reset_sweep_tb.dut \
    SIM_SDF_VALUES=$values SIM_SDF_MACROS="fakeram7_256x32 fakeram_256x64" SIM_CHECK_REPORT="$runs/$name.checks" \
    SIM_PLUSARGS="+corner=$corner +case=$sweep_case +offset_ps=$offset +hclk_phase_ps=$phase +events=$events +sample_period_ps=$sample_period +reset_length_ps=$reset_length" \
    > "$runs/$name.make" 2>&1
  status=$?
  seconds=$(( $(date +%s) - seconds ))

  # Judge the run by its status, its verdict and its annotation
  problem=
  result=$(grep -m 1 '^reset_sweep: result ' "$runs/$name.log" 2>/dev/null | sed 's/^reset_sweep: result //')
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    problem="did not finish in $run_timeout s"
  elif [ -z "$result" ]; then
    problem="no result, exit status $status"
  elif grep -q 'ERRATUM' "$runs/$name.log"; then
    problem="erratum: $(grep -m 1 -o 'ERRATUM: [a-z_]*' "$runs/$name.log" | sed 's/ERRATUM: //')"
  elif [ $status -ne 0 ] || ! grep -q '^RESET_SWEEP PASS$' "$runs/$name.log"; then
    problem="failed: $(grep -o 'reset_sweep: [^"]*' "$runs/$name.log" | grep -v '^reset_sweep: \(corner\|clock\|probe\|path\|result\)' | head -n 1)"
  fi

  # Check that the bench ran the clock and held the reset as asked
  if [ -z "$problem" ]; then
    read -r seen low <<< "$(echo "$result" | awk '{for (i = 1; i < NF; i++) if ($i == "period" || $i == "low") printf "%s ", $(i + 1)}')"
    if [ "${seen:-}" != "$sample_period" ] || ! [ "${low:-0}" -ge "$reset_length" ] 2>/dev/null; then
      problem="clk_sample period ${seen:-none} ps and reset low ${low:-none} ps, $sample_period and $reset_length ps asked"
    fi
  fi
  annotation=$(tools/sim_annotation.sh --log "$runs/$name.log" 2>/dev/null)
  if [ -z "$problem" ]; then
    while read -r kind first second third; do
      case $kind in
        cells|paths|checks) [ "$first" = "$second" ] || problem="SDF $kind $first of $second annotated" ;;
        wires) [ "$first" = "$second" ] && [ "$third" = 0 ] || problem="SDF wires $first of $second annotated" ;;
        macros) [ "$first" = 21 ] && [ "$second" = 21 ] || problem="SDF macros $first of $second" ;;
        errors|skipped) [ "$first" = 0 ] || problem="SDF $kind $first" ;;
      esac
    done <<< "$annotation"
    [ "$(echo "$annotation" | grep -c '^\(cells\|paths\|wires\|checks\|macros\|errors\) ')" -eq 6 ] \
      || problem="SDF summary incomplete"
    line=$(grep -m 1 '^reset_sweep: probe ' "$runs/$name.log")
    rise=$(echo "$line" | sed -n 's/.* QN \([0-9.]*\) ps rising.*/\1/p')
    fall=$(echo "$line" | sed -n 's/.* and \([0-9.]*\) ps falling.*/\1/p')
    read -r want_rise want_fall <<< "${probe[$corner]}"
    if ! awk -v a="$rise" -v b="$want_rise" -v c="$fall" -v d="$want_fall" \
         'BEGIN { exit !(a != "" && c != "" && (a - b) ^ 2 < 1e-6 && (c - d) ^ 2 < 1e-6) }'; then
      problem="probe delay ${rise:-none} and ${fall:-none} ps, SDF ${probe[$corner]}"
    fi
  fi
  tools/sim_annotation.sh --violations "$runs/$name.checks" > "$runs/$name.violations" 2>/dev/null \
    || echo "missing violation report" > "$runs/$name.violations"

  verdict=PASS
  [ -n "$problem" ] && verdict=FAIL
  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$corner" "$sweep_case" "$offset" "$phase" "$verdict" "${result:-none}" \
    "${problem:-}" > "$runs/$name.result"
  printf 'reset_sweep:   %3d of %d  %s case %s offset %3d ps hclk %4d ps  %s  %4d s  %s\n' "$(ls "$runs"/*.result | wc -l)" \
    "$total" "$corner" "$sweep_case" "$offset" "$phase" "$verdict" "$seconds" \
    "${problem:-$(echo "$result" | sed 's/.* read \([01]*\) .*/read \1/')}"
}

# Run side by side, one thread each
start=$(date +%s)
while read -r corner sweep_case offset phase; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$corner" "$sweep_case" "$offset" "$phase" &
done < "$work/runs.txt"
wait
elapsed=$(( $(date +%s) - start ))

# Gather the results
cat "$runs"/*.result 2>/dev/null | sort -t "$(printf '\t')" -k1,1r -k3,3n -k2,2 > "$work/results.tsv"
done_count=$(wc -l < "$work/results.tsv")
passed=$(awk -F '\t' '$5 == "PASS"' "$work/results.tsv" | wc -l)
failed=$(( total - passed ))
errata=$(awk -F '\t' '$7 ~ /^erratum/' "$work/results.tsv" | wc -l)
broken=$(( failed - errata ))

# Tabulate every offset of each corner
# A field of a result is the word after its key, and an outcome the word
# after an event's name.
field() { echo "$1" | awk -F '\t' '{print $6}' | awk -v key="$2" '{for (i = 1; i < NF; i++) if ($i == key) {print $(i + 1); exit}}'; }
outcome() { echo "$1" | awk -F '\t' '{print $6}' | grep -o "$2 [a-z]*" | awk '{print $2}'; }
echo "reset_sweep: results, $done_count of $total runs in $elapsed s"
awk -F '\t' '{
  n = split($6, f, " ")
  for (i = 1; i < n; i++) {
    if (f[i] == "period") periods[f[i + 1]]++
    if (f[i] == "low" && (least == "" || f[i + 1] + 0 < least)) least = f[i + 1] + 0
    if (f[i] == "low" && f[i + 1] + 0 > most) most = f[i + 1] + 0
  }
}
END {
  for (period in periods) {
    list = list sep period " ps in " periods[period] " runs"
    sep = ", "
  }
  printf "reset_sweep: clk_sample ran at %s, and rst_sample_n was held low %s to %s ps\n", (list == "" ? "no period" : list), least, most
}' "$work/results.tsv"
echo "  edges: clk_sample edges after the fall that took stage1 and sample_up; margin: how far the ready flag leads the first toggle at their synchronizers, in ps"
printf '  %-6s %6s %5s  %-5s %10s %10s  %-7s %-5s %-5s  %-5s %-14s %-14s  %s\n' corner offset hclk edges "margin (a)" "margin (b)" \
  toggles "(a)" "(b)" "moved" record_dropped lock_lost verdict
for corner in $corners; do
  for offset in $offset_list; do
    row_a=$(awk -F '\t' -v c="$corner" -v o="$offset" '$1 == c && $2 == "a" && $3 == o' "$work/results.tsv")
    row_b=$(awk -F '\t' -v c="$corner" -v o="$offset" '$1 == c && $2 == "b" && $3 == o' "$work/results.tsv")
    edges_a=$(echo "$row_a" | awk -F '\t' '{print $6}' | sed -n 's/.* edges \([-0-9]*\) \([-0-9]*\) .*/\1,\2/p')
    edges_b=$(echo "$row_b" | awk -F '\t' '{print $6}' | sed -n 's/.* edges \([-0-9]*\) \([-0-9]*\) .*/\1,\2/p')
    verdicts=$( { echo "$row_a"; echo "$row_b"; } | awk -F '\t' 'NF > 4 {printf "%s%s", sep, $5 ($7 != "" ? " (" $7 ")" : ""); sep = ", "}')
    printf '  %-6s %6s %5s  %-5s %10s %10s  %-7s %-5s %-5s  %-5s %-14s %-14s  %s\n' "$corner" "$offset" \
      "$(echo "$row_a$row_b" | awk -F '\t' 'NF > 3 {print $4; exit}')" "${edges_a:-${edges_b:--}}" \
      "$(field "$row_a" margin)" "$(field "$row_b" margin)" "$(field "$row_a" toggles)" "$(field "$row_a" read)" \
      "$(field "$row_b" read)" "$(field "$row_b" moving)" "$(outcome "$row_b" record_dropped)" "$(outcome "$row_b" lock_lost)" "${verdicts:-not run}"
  done
done

# Sum up each corner
for corner in $corners; do
  awk -F '\t' -v c="$corner" '
    $1 != c { next }
    {
      n = split($6, f, " ")
      for (i = 1; i < n; i++) value[f[i]] = f[i + 1]
      if ($2 == "a") {
        runs_a++
        if ($7 ~ /^erratum/) set_a++
        for (i = 1; i < n; i++) if (f[i] == "edges" && f[i + 2] > f[i + 1]) late++
      } else {
        runs_b++
        raised_lock += ($6 ~ /lock_lost raised/); lost_lock += ($6 ~ /lock_lost lost/)
        raised_drop += ($6 ~ /record_dropped raised/); lost_drop += ($6 ~ /record_dropped lost/)
      }
      for (i = 1; i < n; i++) if (f[i] == "margin" && (margin == "" || f[i + 1] + 0 < margin)) margin = f[i + 1] + 0
    }
    END {
      printf "reset_sweep: %s: case a %d runs, %d with a status bit set; case b %d runs, lock_lost raised %d and lost %d, record_dropped raised %d and lost %d\n", \
        c, runs_a, set_a, runs_b, raised_lock, lost_lock, raised_drop, lost_drop
      printf "reset_sweep: %s: sample_up one edge after stage1 at %d offsets, least margin of the ready flag %s ps\n", c, late, margin
    }' "$work/results.tsv"
done

# Report what the SDF annotated, from the first run of each corner
for corner in $corners; do
  first=$(grep -l '^reset_sweep: result ' "$runs/${corner}"_*.log 2>/dev/null | head -n 1)
  if [ -z "$first" ]; then
    echo "reset_sweep: $corner has no finished run to report the annotation of"
    continue
  fi
  tools/sim_annotation.sh --log "$first" 2>/dev/null | awk -v c="$corner" '
    { value[$1] = $2; total[$1] = $3; extra[$1] = $4 }
    END {
      printf "reset_sweep: %s SDF annotated cells %s of %s, paths %s of %s, wires %s of %s, checks %s of %s, SRAMs %s of %s with %s paths\n", \
        c, value["cells"], total["cells"], value["paths"], total["paths"], value["wires"], total["wires"], \
        value["checks"], total["checks"], value["macros"], total["macros"], extra["macros"]
      printf "reset_sweep: %s SDF values left empty %s, negative delays clamped %s, negative-limit check pairs not met by delaying %s\n", \
        c, value["empty"], value["clamped"], value["infeasible"]
    }'
done

# List the timing violations, which the registers resolve at once
cat "$runs"/*.violations 2>/dev/null | awk '$1 == "violation" {count[$2 " " $3] += $4; runs[$2 " " $3]++} $1 != "violation" {missing++}
  END {
    for (key in count) printf "reset_sweep: violations %s: %d in %d runs\n", key, count[key], runs[key]
    if (missing) printf "reset_sweep: %d runs without a violation report\n", missing
  }' | sort
echo "reset_sweep: results in $work/results.tsv, logs in $runs"

if [ "$done_count" -ne "$total" ]; then
  echo "reset_sweep: FAIL, $((total - done_count)) runs left no result"
elif [ "$errata" -gt 0 ]; then
  echo "reset_sweep: FAIL, a sample reset set IRQ_STATUS in $errata runs"
elif [ "$broken" -gt 0 ]; then
  echo "reset_sweep: FAIL, $broken runs failed"
else
  echo "reset_sweep: PASS"
fi
echo "reset_sweep: errata $errata, other failures $broken"
echo "reset_sweep: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
