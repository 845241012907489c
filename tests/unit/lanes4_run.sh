#!/usr/bin/env bash
# Four-lane bench run

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${LANES4_WORK:-$root/build/lanes4}
pdk=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
limit_seconds=${LANES4_TIMEOUT:-60}

# kit models, used in place and never copied
models=(
  "$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

for file in "${models[@]}" "$root/rtl/bpe_pkg.sv"; do
  if [ ! -f "$file" ]; then
    echo "lanes4_run: FAIL, $file is missing"
    exit 1
  fi
done

# take the design and bench files from design.json, with a four-lane copy of the package
mkdir -p "$work"
package=$work/bpe_pkg.sv
sed -E "s/localparam int LANES = [0-9]+;/localparam int LANES = 4;/" "$root/rtl/bpe_pkg.sv" > "$package"
if ! grep -q "localparam int LANES = 4;" "$package"; then
  echo "lanes4_run: FAIL, no LANES constant to set in rtl/bpe_pkg.sv"
  exit 1
fi
mapfile -t sources < <(cd "$root" && python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    if name != "rtl/bpe_pkg.sv":
        print(name)')

# build without C++ optimization, as tests/unit/latency_run.sh does
echo "lanes4_run: building the bench at LANES = 4 in $work"
start=$SECONDS
(cd "$root" && verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -CFLAGS -O0 \
  --top-module bpe_tb -Mdir "$work/obj" -o bench "${models[@]}" "$package" "${sources[@]}") \
  > "$work/build.log" 2>&1 || {
  tail -30 "$work/build.log"
  echo "lanes4_run: FAIL, the bench did not build"
  exit 1
}
echo "lanes4_run: built in $((SECONDS - start)) s"

passed=0
failed=0

# Run the tests that hold at four lanes. A run must end on BENCH PASS within its time limit, so
# one that stops on an assertion, the bench watchdog or the limit fails.
tests=(
  "+test=app_window"
  "+test=app_window_random +seed=1"
  "+test=app_window_random +seed=2"
  "+test=workload"
  "+test=power_virus"
  "+test=bist"
  "+test=errors"
  "+test=limits"
  "+test=resets +seed=1"
  "+test=backpressure +seed=1"
  "+test=backpressure +seed=2"
  "+test=runt_last_slot"
  "+test=llr_backlog"
)
for arguments in "${tests[@]}"; do
  name=$(echo "$arguments" | tr -d '+' | tr ' =' '__')
  log=$work/$name.log
  echo "lanes4_run: $arguments"
  start=$SECONDS
  status=0
  # shellcheck disable=SC2086
  (cd "$root" && timeout "$limit_seconds" "$work/obj/bench" $arguments +period_ns=7.5) > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && [ "$(tail -n 5 "$log" | grep -c '^BENCH PASS$')" = 1 ]; then
    echo "lanes4_run: pass in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    grep -E '^(ERROR|BENCH|%Error)|Assertion failed' "$log" | head -20 || true
    [ "$status" -eq 124 ] && echo "lanes4_run: stopped after $limit_seconds s"
    echo "lanes4_run: FAIL, see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
