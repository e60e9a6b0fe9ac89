#!/usr/bin/env bash
# ECO route self-test

set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: PNR_CMD=ROUTER scripts/eco_route_selftest.sh ROUTED.def FOLDER"
  exit 2
}
[ $# -eq 2 ] || usage
def=$1
work=$2
passed=0
failed=0

# Report a step, count a check and end with the counts
say() {
  echo "eco_route_selftest: $1"
}

judge() {
  if [ "$1" -eq 0 ]; then
    say "ok   $2"
    passed=$((passed + 1))
  else
    say "FAIL $2"
    failed=$((failed + 1))
  fi
}

finish() {
  say "$passed passed, $failed failed"
  exit $((failed > 0))
}

# Take the settings and check the inputs
THREADS=${THREADS:-4}
PYTHON=${PYTHON:-python3}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export LIB_BUILD=${LIB_BUILD:-build/lib}
export FLOW_SETUP=${FLOW_SETUP:-flow/bayeux_tce/setup.tcl}
export PNR_HOOKS=${PNR_HOOKS:-}
export THREADS
options=${PNR_OPTIONS:--no_init -no_splash -exit -threads $THREADS}
clock_root=${CLOCK_ROOT:-clk_sample}
if [ -z "${PNR_CMD:-}" ]; then
  judge 1 "PNR_CMD names no router command"
  finish
fi
if [ ! -r "$def" ] || ! tail -n 1 "$def" | grep -q "^END DESIGN"; then
  judge 1 "no complete DEF $def"
  finish
fi
if ! ls "$LIB_BUILD"/*.lib > /dev/null 2>&1; then
  judge 1 "no SRAM Liberty in $LIB_BUILD"
  finish
fi
mkdir -p "$work"
say "layout $def, folder $work, $THREADS threads, hooks '${PNR_HOOKS}'"

# Route a list of nets with every other wire held, $1 list and $2 folder
run_stage() {
  mkdir -p "$2"
  rm -f "$2"/routed.def "$2"/report.txt
  FLOW_BUILD=$2 ECO_HELD_DEF=$def ECO_NETS=$1 ECO_ROUTED_DEF=$2/routed.def ECO_REPORT=$2/report.txt \
    $PNR_CMD $options -log "$2/stage.log" flow/stages/eco_route_held.tcl > "$2/stage.out" 2>&1
}

# Pick short and long signal nets of two to four pins by the span of their routing
# Two of them reach a port, so that port pins and their bracketed names are tried.
say "picking nets"
$PYTHON - "$def" "$work/nets.txt" "$clock_root" "$work/clock_net.txt" <<'EOF'
import sys
sys.path.insert(0, "scripts")
from splice_def import Def

layout = Def(sys.argv[1])
rows = []
for name in layout.order:
    entry = layout.nets[name]
    if [b"+", b"USE", b"SIGNAL"] not in entry.attributes or not entry.is_routed():
        continue
    if not 2 <= len(entry.connections) <= 4:
        continue
    xs, ys = [], []
    for tokens in entry.wiring:
        x = y = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == b"NEW":
                x = y = None
            elif token == b"RECT":
                index += 6
            elif token == b"(":
                x = x if tokens[index + 1] == b"*" else int(tokens[index + 1])
                y = y if tokens[index + 2] == b"*" else int(tokens[index + 2])
                xs.append(x)
                ys.append(y)
                index += 3
            index += 1
    port = any(part == "PIN" for part, _ in entry.connections)
    rows.append((port, max(xs) - min(xs) + max(ys) - min(ys), name))
rows.sort()
ports = [row[1:] for row in rows if row[0]]
rows = [row[1:] for row in rows if not row[0]]
count = len(rows)
short = [rows[int(count * (0.05 + 0.025 * step))] for step in range(10)]
long = [rows[count - 1 - step * max(1, count // 2000)] for step in range(8)]
if ports:
    short += [ports[len(ports) // 4], ports[len(ports) // 2]]
with open(sys.argv[2], "w") as handle:
    for span, name in sorted(set(short + long)):
        handle.write(f"{name}\n")
        print(f"eco_route_selftest: net {name}, routing spans {span / 1000:.2f} um")

# Pick the smallest leaf net of the clock's tree with four or more clock pins
clock_root = sys.argv[3]
leaves = []
for name in layout.order:
    entry = layout.nets[name]
    pins = [pin for _, pin in entry.connections]
    if entry.is_clock() and clock_root in name and pins.count("CLK") >= 4 and pins.count("CLK") == len(pins) - 1:
        leaves.append((len(pins), name))
with open(sys.argv[4], "w") as handle:
    if leaves:
        handle.write(f"{min(leaves)[1]}\n")
        print(f"eco_route_selftest: clock leaf net {min(leaves)[1]}, {min(leaves)[0] - 1} clock pins")
EOF
status=$?
judge $status "picked $(cat "$work/nets.txt" 2> /dev/null | wc -l) signal nets into $work/nets.txt"
[ "$status" -eq 0 ] || finish

# Route the picked nets and splice them into the layout
say "routing the picked nets"
run_stage "$work/nets.txt" "$work/route"
judge $? "stage routed the picked nets, see $work/route/stage.log"
sed 's/^/    /' "$work/route/report.txt"
$PYTHON scripts/splice_def.py --base "$def" --routed "$work/route/routed.def" --nets "$work/nets.txt" \
  --out "$work/route/spliced.def" > "$work/route/splice.log" 2>&1
judge $? "$(tail -n 1 "$work/route/splice.log")"

# Check that no other net changed, the clock nets least of all
$PYTHON scripts/compare_wiring.py --before "$def" --after "$work/route/spliced.def" --count-changed \
  --nets "$work/nets.txt" --list "$work/route/changed.txt" > "$work/route/changed.log" 2>&1
status=$?
sed 's/^/    /' "$work/route/changed.log"
judge $status "no net but the picked ones changed, and nothing else in the file"
$PYTHON scripts/compare_wiring.py --before "$def" --after "$work/route/spliced.def" --clock \
  > "$work/route/clock.log" 2>&1
judge $? "$(tail -n 1 "$work/route/clock.log")"
grep -q "^violations after detailed route: 0$" "$work/route/report.txt"
judge $? "the router reported $(sed -n 's/^violations after detailed route: //p' "$work/route/report.txt") violations"
say "times: $(sed -n 's/^seconds: //p' "$work/route/report.txt") s"

# Route one clock leaf net and see the clock comparison fail on it
clock_net=$(head -n 1 "$work/clock_net.txt")
if [ -z "$clock_net" ]; then
  judge 1 "no leaf net of $clock_root found"
else
  say "routing clock net $clock_net"
  run_stage "$work/clock_net.txt" "$work/clock"
  judge $? "stage routed $clock_net, see $work/clock/stage.log"
  $PYTHON scripts/splice_def.py --base "$def" --routed "$work/clock/routed.def" --nets "$work/clock_net.txt" \
    --out "$work/clock/spliced.def" > "$work/clock/splice.log" 2>&1
  judge $? "$(tail -n 1 "$work/clock/splice.log")"
  $PYTHON scripts/compare_wiring.py --before "$def" --after "$work/clock/spliced.def" --clock \
    > "$work/clock/clock.log" 2>&1
  status=$?
  sed -n '/clock net /p;$p' "$work/clock/clock.log" | sed 's/^/    /'
  [ "$status" -eq 1 ] && grep -q "clock net $clock_net differs" "$work/clock/clock.log" \
    && tail -n 1 "$work/clock/clock.log" | grep -q " 1 differ$"
  judge $? "the clock comparison fails on $clock_net alone"
  $PYTHON scripts/compare_wiring.py --before "$def" --after "$work/clock/spliced.def" --clock \
    --except "$work/clock_net.txt" > "$work/clock/clock_except.log" 2>&1
  judge $? "with $clock_net excepted: $(tail -n 1 "$work/clock/clock_except.log" | sed 's/^compare_wiring: //')"
fi

# See the splice and the stage refuse a net that is not in the layout
mkdir -p "$work/bad"
{ cat "$work/nets.txt"; echo "eco_selftest_no_such_net"; } > "$work/bad/nets.txt"
$PYTHON scripts/splice_def.py --base "$def" --routed "$work/route/routed.def" --nets "$work/bad/nets.txt" \
  --out "$work/bad/spliced.def" > "$work/bad/splice.log" 2>&1
status=$?
grep "FAIL" "$work/bad/splice.log" | sed 's/^/    /'
[ "$status" -ne 0 ] && [ ! -e "$work/bad/spliced.def" ] && grep -q "eco_selftest_no_such_net" "$work/bad/splice.log"
judge $? "the splice refuses a net that is not in the layout"
run_stage "$work/bad/nets.txt" "$work/bad"
status=$?
grep "FAIL" "$work/bad/stage.out" | sed 's/^/    /'
[ "$status" -ne 0 ] && [ ! -e "$work/bad/routed.def" ] && grep -q "eco_selftest_no_such_net is not in the design" "$work/bad/stage.out"
judge $? "the stage refuses a net that is not in the layout"

finish
