#!/usr/bin/env bash
# One full write load of the bench at many load seeds, on a bench that make beat-stream built
# usage: scripts/beat_sweep.sh --bench FILE --len LOW HIGH --classes MASK --seeds FIRST LAST [--jobs N]
set -u

bench=build/checks/beat_stream/obj/bench
low=0
high=15
classes=15
first=1
last=300
jobs=4
while [ $# -gt 0 ]; do
  case $1 in
    --bench) bench=$2; shift 2 ;;
    --len) low=$2; high=$3; shift 3 ;;
    --classes) classes=$2; shift 2 ;;
    --seeds) first=$2; last=$3; shift 3 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "usage: $0 --bench FILE --len LOW HIGH --classes MASK --seeds FIRST LAST [--jobs N]" >&2; exit 2 ;;
  esac
done

if [ ! -x "$bench" ]; then
  echo "beat_sweep FAIL (could not run: no bench at $bench; make beat-stream builds it)"
  exit 1
fi

# awlen LOW to HIGH, so LOW + 1 to HIGH + 1 beats
results=$(seq "$first" "$last" | xargs -P "$jobs" -I{} sh -c \
  "timeout 300 '$bench' +verilator+seed+1 +test=beat_load +seed={} +len_low=$low +len_high=$high +classes=$classes +period_ns=1.176 2>&1 |
   grep 'cycles without a write beat, .* GB/s' | head -n 1 | sed 's/^/{} /'")
runs=$((last - first + 1))
got=$(printf '%s\n' "$results" | grep -c ' at seed ')
if [ "$got" -ne "$runs" ]; then
  echo "beat_sweep FAIL (could not run: $got result lines for $runs seeds)"
  exit 1
fi
lossy=$(printf '%s\n' "$results" | sed -n 's/.*: \([0-9]*\) of [0-9]* cycles without a write beat.*/\1/p' | awk '$1 > 0' | wc -l)
lost=$(printf '%s\n' "$results" | sed -n 's/.*: \([0-9]*\) of [0-9]* cycles without a write beat.*/\1/p' | awk '{s += $1} END {print s + 0}')
most=$(printf '%s\n' "$results" | sed -n 's/.*: \([0-9]*\) of [0-9]* cycles without a write beat.*/\1/p' | sort -n | tail -n 1)
printf '%s\n' "$results" | awk '$0 !~ /: 0 of /' | sort -n | head -n 20
summary="awlen $low to $high, class mask $classes, seeds $first to $last: $lossy of $runs loads lost $lost flits, at most $most"
if [ "$lossy" -ne 0 ]; then
  echo "beat_sweep FAIL ($summary)"
  exit 1
fi
echo "beat_sweep PASS ($summary)"
