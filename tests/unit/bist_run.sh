#!/usr/bin/env bash
# Memory BIST unit test on the kit's behavioural SRAM models
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/regs/bist_tb}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for model in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v; do
  if [ ! -f "$sram/$model" ]; then
    echo "FAIL: $sram/$model is missing"
    exit 1
  fi
done

# build
echo "bist_run: building in $work"
mkdir -p "$work"
verilator --binary --timing -j 4 --assert --timescale 1ns/1ps --top-module bist_tb \
  -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$work" -o bist_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$rtl/bpe_pkg.sv" "$rtl/bpe_clock_gate.sv" "$rtl/bpe_sram.sv" "$rtl/bpe_bist.sv" \
  "$root/tests/unit/bist_clock_gate_cell.sv" "$root/tests/unit/bist_buffer_cell.sv" \
  "$root/tests/unit/bist_tb.sv" > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  echo "FAIL: bist_tb did not build"
  exit 1
}

# run; a missing PASS line counts as a failure
echo "bist_run: running"
log="$work/run.log"
status=0
"$work/bist_tb" +verilator+quiet +verilator+seed+${SEED:-1} 2>&1 | tee "$log" || status=1
grep -q '^PASS: ' "$log" || status=1

if [ $status -eq 0 ]; then
  echo "bist_run: PASS"
else
  echo "bist_run: FAIL"
fi
exit $status
