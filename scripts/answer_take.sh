#!/usr/bin/env bash
# Cycle-by-cycle output comparison of the RTL and of qrb_cfg with load stuck at 1 in answer_take
# usage: scripts/answer_take.sh [--out DIR] [--seeds N]
set -u

out=build/answer_take
seeds=4
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    *) echo "usage: $0 [--out DIR] [--seeds N]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "answer_take setup      FAIL  $1"
  echo "answer_take FAIL (could not run)"
  exit 1
}

mkdir -p "$out/runs" || fail "cannot create $out"

# Mutant and bench copies
sed 's/^  assign answer_take = load ? pick : '"'"'0;$/  assign answer_take = 1'"'"'b1 ? pick : '"'"'0;/' \
  rtl/qrb_cfg.sv > "$out/qrb_cfg_mutant.sv"
cmp -s rtl/qrb_cfg.sv "$out/qrb_cfg_mutant.sv" && fail "the answer_take line of rtl/qrb_cfg.sv was not found"
python3 - "$out/qrb_tb_held.sv" <<'EOF' || fail "cannot splice the held-answers test into the bench"
import sys
bench = open("tb/qrb_tb.sv").read()
task = open("scripts/answer_take_held.svh").read()
start = "  initial begin\n    void'($value$plusargs(\"test=%s\", test_name));"
case = '      "write_order": test_write_order();\n'
assert bench.count(start) == 1 and bench.count(case) == 1
bench = bench.replace(start, task + "\n" + start)
bench = bench.replace(case, case + '      "held_answers": test_held_answers();\n')
open(sys.argv[1], "w").write(bench)
EOF

# The kit's clock gate, as the sign-off command models it
cat > "$out/cells.sv" <<'EOF'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic state;
  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
EOF

# Builds
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "cannot read the file list of design.json"
build() {
  local name=$1 cfg=$2 sources=()
  for file in $files; do
    if [ "$file" = rtl/qrb_cfg.sv ]; then sources+=("$cfg"); else sources+=("$file"); fi
  done
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 1 \
    --Mdir "$out/$name" --cc --main --exe --prefix Vbench --top-module qrb_tb -o bench -Itb -Irtl \
    "$out/cells.sv" rtl/model/fakeregfile_128x64.sv "${sources[@]}" tb/qrb_ref.sv "$out/qrb_tb_held.sv" \
    scripts/answer_take_trace.sv > "$out/$name.log" 2>&1 &&
    make -s -C "$out/$name" -f Vbench.mk -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/$name.log" 2>&1
}
build rtl rtl/qrb_cfg.sv & rtl_build=$!
build mutant "$out/qrb_cfg_mutant.sv" & mutant_build=$!
wait $rtl_build || fail "RTL build failed, see $out/rtl.log"
wait $mutant_build || fail "mutant build failed, see $out/mutant.log"

# Runs
runs=()
while IFS= read -r line; do runs+=("$line"); done < <(python3 -c '
import json
for plusargs in json.load(open("design.json"))["bench"]["plusargs"]:
    print(plusargs)')
for seed in $(seq 1 "$seeds"); do runs+=("+test=held_answers +seed=$seed"); done

differ=0
for start in 0 1 2; do
  for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs start$start" | tr -d '+' | tr ' =,' '_:.')
    for build in rtl mutant; do
      # shellcheck disable=SC2086
      "$out/$build/bench" +verilator+seed+1 +verilator+rand+reset+$start $plusargs +period_ns=1.176 \
        > "$out/runs/$name.$build.log" 2>&1 &
    done
    wait
    grep '^OUT ' "$out/runs/$name.rtl.log" > "$out/runs/$name.rtl.trace"
    grep '^OUT ' "$out/runs/$name.mutant.log" > "$out/runs/$name.mutant.trace"
    rtl_verdict=$(grep -o '^BENCH [A-Z]*' "$out/runs/$name.rtl.log" | tail -n 1)
    mutant_verdict=$(grep -o '^BENCH [A-Z]*' "$out/runs/$name.mutant.log" | tail -n 1)
    if [ "$rtl_verdict" = "BENCH PASS" ] && cmp -s "$out/runs/$name.rtl.trace" "$out/runs/$name.mutant.trace"; then
      verdict=same
    else
      verdict=DIFFER
      differ=$((differ + 1))
    fi
    printf 'answer_take %-6s %s, start %s: %s and %s\n' "$verdict" "$plusargs" "$start" "${rtl_verdict:-no verdict}" \
      "${mutant_verdict:-no verdict}"
    printf '    RTL    %s\n    mutant %s\n' "$(grep '^HELD' "$out/runs/$name.rtl.log")" "$(grep '^HELD' "$out/runs/$name.mutant.log")"
  done
done

if [ "$differ" -ne 0 ]; then
  echo "answer_take DIFFER ($differ of $((3 * ${#runs[@]})) runs differ or fail on the RTL)"
  exit 1
fi
echo "answer_take SAME (no output differs in $((3 * ${#runs[@]})) runs)"
