#!/usr/bin/env bash
# Simulator's SDF and timing-check summaries

set -u

usage() {
  echo "usage: tools/sim_annotation.sh --log LOG | --violations REPORT" >&2
  exit 2
}
[ $# -eq 2 ] || usage

case $1 in
  # Print what the SDF annotated, one count and its total a line
  --log)
    line=$(grep -m 1 '^\[sdf\] ' "$2") || { echo "sim_annotation: no SDF summary in $2" >&2; exit 1; }
    echo "$line" | sed -n 's/.*cells \([0-9]*\)\/\([0-9]*\) matched.*/cells \1 \2/p'
    echo "$line" | sed -n 's/.*IOPATH \([0-9]*\) (\([0-9]*\) applied).*/paths \2 \1/p'
    echo "$line" | sed -n 's/.*INTERCONNECT\/PORT \([0-9]*\) (\([0-9]*\) applied, \([0-9]*\) unresolved).*/wires \2 \1 \3/p'
    echo "$line" | sed -n 's/.*TIMINGCHECK \([0-9]*\) (\([0-9]*\) applied).*/checks \2 \1/p'
    echo "$line" | sed -n 's/.*macro shells: \([0-9]*\)\/\([0-9]*\) matched (IOPATH \([0-9]*\) applied.*/macros \1 \2 \3/p'
    echo "$line" | sed -n 's/.*empty selected delval components \([0-9]*\).*/empty \1/p'
    echo "$line" | sed -n 's/.*negative delays clamped \([0-9]*\).*/clamped \1/p'
    echo "$line" | sed -n 's/.*skipped constructs \([0-9]*\).*/skipped \1/p'
    echo "$line" | sed -n 's/.*parse errors \([0-9]*\).*/errors \1/p'
    echo "$line" | sed -n 's/.* \([0-9]*\) infeasible.*/infeasible \1/p'
    ;;

  # Count the violations of each register and check
  --violations)
    [ -f "$2" ] || { echo "sim_annotation: no violation report $2" >&2; exit 1; }
    awk -F '\t' 'NR > 1 { count[$2 " " $4]++ } END { for (key in count) print "violation", key, count[key] }' "$2" \
      | sed 's/^violation [^.]*\.dut\./violation /' | sort
    ;;
  *) usage ;;
esac
