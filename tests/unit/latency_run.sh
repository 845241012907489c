#!/usr/bin/env bash
# LLR latency check of the bench

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${LATENCY_WORK:-$root/build/latency/unit}
pdk=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# kit models, used in place and never copied
models=(
  "$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# design and bench files as design.json lists them
mapfile -t sources < <(cd "$root" && python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)')
sources+=("tests/unit/latency_probe.sv")

for file in "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "latency_run: FAIL, $file is missing"
    exit 1
  fi
done

# Build without C++ optimization: the optimized build takes about 15 minutes on two threads,
# and a run is still well inside its budget.
echo "latency_run: building the bench in $work"
mkdir -p "$work"
(cd "$root" && verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -CFLAGS -O0 \
  --top-module bpe_tb -Mdir "$work" -o bench "${models[@]}" "${sources[@]}") > "$work/build.log" 2>&1 || {
  tail -30 "$work/build.log"
  echo "latency_run: FAIL, the bench did not build"
  exit 1
}

passed=0
failed=0

# run test=workload with extra plusargs from the project's root
run() {
  local log=$1
  shift
  (cd "$root" && "$work/bench" +test=workload "$@" +period_ns=7.5) > "$log" 2>&1 || true
}

limit=9

# the pending row of this measurement, if the list has one
row=$(awk '$1 == "llr_latency" {print}' "$root/signoff/pending" 2>/dev/null || true)

# measure at the limit of the requirements
echo "latency_run: test=workload at the limit of $limit cycles from the pass's start"
run "$work/limit.log"
figure=$(sed -n 's/^FIGURE llr_latency \([0-9-]*\)$/\1/p' "$work/limit.log")
if [ -z "$figure" ] || [ "$figure" -lt 0 ]; then
  echo "latency_run: FAIL, no llr_latency figure in $work/limit.log"
  exit 1
fi
echo "latency_run: llr_latency $figure cycles from the pass's start"

if [ "$figure" -le "$limit" ]; then
  if [ "$(tail -n 5 "$work/limit.log" | grep -c '^BENCH PASS$')" = 1 ]; then
    echo "latency_run: pass, llr_latency $figure within $limit"
    passed=$((passed + 1))
  else
    echo "latency_run: FAIL, llr_latency $figure but the run did not end with BENCH PASS"
    failed=$((failed + 1))
  fi
  if [ -n "$row" ]; then
    echo "latency_run: FAIL, the limit is met, so the llr_latency row of signoff/pending must go"
    failed=$((failed + 1))
  fi
else
  # Over the limit the run must fail on the latency alone, and pass at the measured figure.
  if grep -q '^BENCH FAIL' "$work/limit.log" \
     && [ "$(grep -c '^ERROR' "$work/limit.log")" = "$(grep -c "cycles after the pass's start, more than $limit" "$work/limit.log")" ]; then
    echo "latency_run: the run fails at $limit on the latency alone"
  else
    echo "latency_run: FAIL, the run at $limit did not fail on the latency alone"
    failed=$((failed + 1))
  fi
  echo "latency_run: test=workload with +llr_latency_max=$figure"
  run "$work/limit_figure.log" "+llr_latency_max=$figure"
  if [ "$(tail -n 5 "$work/limit_figure.log" | grep -c '^BENCH PASS$')" = 1 ]; then
    echo "latency_run: pass at a limit of $figure"
  else
    echo "latency_run: FAIL, the run at a limit of $figure did not pass"
    failed=$((failed + 1))
  fi
  if [ -n "$row" ]; then
    echo "latency_run: OPEN, llr_latency $figure over $limit, listed in signoff/pending"
    echo "latency_run:   $row"
  else
    echo "latency_run: FAIL, llr_latency $figure over $limit and not listed in signoff/pending"
    failed=$((failed + 1))
  fi
fi

# A limit one below the measured figure must fail the run, on the latency and on nothing else.
below=$((figure - 1))
echo "latency_run: test=workload with +llr_latency_max=$below"
run "$work/limit_below.log" "+llr_latency_max=$below"
if grep -q '^BENCH FAIL' "$work/limit_below.log" \
   && grep -q "first LLR beat .* cycles after the pass's start, more than $below" "$work/limit_below.log" \
   && [ "$(grep -c '^ERROR' "$work/limit_below.log")" = "$(grep -c "after the pass's start" "$work/limit_below.log")" ]; then
  echo "latency_run: pass, the run fails at a limit of $below"
  passed=$((passed + 1))
else
  echo "latency_run: FAIL, a limit of $below did not fail the run on the latency alone"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
