#!/usr/bin/env bash
# Cycles without a write beat under every full write load of the bench, over several seeds: the
# loads of beat_stream and beat_narrow, and the arranged loads of lift_full_register (class 3 AWs
# filling every input register, so that the lift sees no other class) and chunk_wait (whole-chunk
# heads waiting on space that short writes break up). The bench is built with QRB_TB_PROBES, so that
# the arranged loads print the bridge's lift and buffer state at their stalls.
# usage: scripts/beat_stream.sh [--out DIR] [--seeds N]
set -u

out=build/beat_stream
seeds=8
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    *) echo "usage: $0 [--out DIR] [--seeds N]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "beat_stream setup      FAIL  $1"
  echo "beat_stream FAIL (could not run)"
  exit 1
}

for tool in verilator make python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out/runs" || fail "cannot create $out"

# The kit's clock gate, as the sign-off command models it
cat > "$out/cells.sv" <<'EOF'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic state;
  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
EOF

# Build
read -r top files < <(python3 -c '
import json
design = json.load(open("design.json"))
print(design["bench"]["top"], " ".join(design["files"] + design["bench"]["files"]))') ||
  fail "cannot read the file lists of design.json"
[ -n "${files:-}" ] || fail "design.json names no files"
rm -rf "$out/obj"
# shellcheck disable=SC2086
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 1 +define+QRB_TB_PROBES \
  --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module "$top" -o bench -Itb -Irtl \
  "$out/cells.sv" rtl/model/fakeregfile_128x64.sv $files > "$out/build.log" 2>&1 &&
  make -s -C "$out/obj" -f Vbench.mk -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/build.log" 2>&1 ||
  fail "build failed, see $out/build.log"

# Loads of the beat_stream and beat_narrow tests, as the bench names them. The arranged loads are
# named after their tests.
stream_loads=("16-beat writes of classes 0 to 3" "16-beat writes of classes 0 and 1" "one-beat writes of classes 0 to 3"
  "writes of 1 or 2 beats of classes 0 to 3" "writes of 1 to 16 beats of classes 0 to 3")
narrow_loads=("writes of 1 to 16 beats of class 3" "writes of 1 to 16 beats of classes 0 and 1")

# Runs
load_runs=0
missed_runs=0
missed_cycles=0
broken=0
for test in beat_stream beat_narrow lift_full_register chunk_wait; do
case $test in
  beat_stream) loads=("${stream_loads[@]}") ;;
  beat_narrow) loads=("${narrow_loads[@]}") ;;
  *) loads=("$test") ;;
esac
for seed in $(seq 1 "$seeds"); do
  log="$out/runs/$test.seed$seed.log"
  timeout 600 "$out/obj/bench" +verilator+seed+1 +test=$test +seed=$seed +period_ns=1.176 > "$log" 2>&1
  status=$?
  misses=0
  for load in "${loads[@]}"; do
    load_runs=$((load_runs + 1))
    line=$(grep -F "testbench: $load at seed $seed: " "$log" | grep 'cycles without a write beat, .* GB/s' | head -n 1)
    if [ -z "$line" ]; then
      printf 'beat_stream seed %-2s %-42s FAIL  no result line\n' "$seed" "$load"
      broken=$((broken + 1))
      continue
    fi
    missing=$(echo "$line" | sed -n 's/.*: \([0-9]*\) of \([0-9]*\) cycles without a write beat.*/\1/p')
    cycles=$(echo "$line" | sed -n 's/.*: \([0-9]*\) of \([0-9]*\) cycles without a write beat.*/\2/p')
    rate=$(echo "$line" | sed -n 's/.* \([0-9.]*\) GB\/s at 850 MHz$/\1/p')
    if [ -z "$missing" ] || [ -z "$cycles" ] || [ -z "$rate" ]; then
      printf 'beat_stream seed %-2s %-42s FAIL  unparsed line: %s\n' "$seed" "$load" "$line"
      broken=$((broken + 1))
      continue
    fi
    verdict=ok
    if [ "$missing" -ne 0 ]; then
      verdict=FAIL
      misses=$((misses + 1))
      missed_runs=$((missed_runs + 1))
      missed_cycles=$((missed_cycles + missing))
    fi
    printf 'beat_stream seed %-2s %-42s %-4s  %5s of %5s cycles without a beat, %s GB/s\n' "$seed" "$load" "$verdict" \
      "$missing" "$cycles" "$rate"
  done

  # The only testbench errors allowed here are the misses counted above
  verdict=$(grep '^BENCH ' "$log" | tail -n 1)
  model_errors=$(echo "$verdict" | sed -n 's/^BENCH FAIL: \([0-9]*\) model errors, \([0-9]*\) testbench errors$/\1/p')
  bench_errors=$(echo "$verdict" | sed -n 's/^BENCH FAIL: \([0-9]*\) model errors, \([0-9]*\) testbench errors$/\2/p')
  if [ "$status" -ne 0 ]; then
    problem="the bench exited with $status"
  elif [ "$verdict" = "BENCH PASS" ] && [ "$misses" -eq 0 ]; then
    problem=
  elif [ -z "$model_errors" ]; then
    problem="verdict '${verdict:-none}'"
  elif [ "$model_errors" -ne 0 ] || [ "$bench_errors" -ne "$misses" ]; then
    problem="$model_errors model and $bench_errors testbench errors where the misses above explain $misses"
  else
    problem=
  fi
  if [ -n "$problem" ]; then
    printf 'beat_stream seed %-2s %-42s FAIL  bench error, %s (see %s)\n' "$seed" "$test" "$problem" "$log"
    grep 'ERROR' "$log" | grep -v 'cycles without a write beat$' | head -n 3 | sed 's/^/    /'
    broken=$((broken + 1))
  fi
done
done

if [ "$broken" -ne 0 ]; then
  echo "beat_stream FAIL ($broken runs or loads could not be judged, $missed_runs of $load_runs loads lost cycles, in $SECONDS s)"
  exit 1
fi
if [ "$missed_runs" -ne 0 ]; then
  echo "beat_stream FAIL ($missed_runs of $load_runs loads lost $missed_cycles cycles without a write beat, in $SECONDS s)"
  exit 1
fi
echo "beat_stream PASS (every cycle of $load_runs loads carried a write beat, in $SECONDS s)"
