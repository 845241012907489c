#!/usr/bin/env bash
# Register port unit test, at several clock phase offsets
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/regs/csr_tb}

# build
echo "csr_run: building in $work"
mkdir -p "$work"
verilator --binary --timing --sched-zero-delay -j 4 --assert --timescale 1ns/1ps --top-module csr_tb \
  -Mdir "$work" -o csr_tb \
  "$rtl/bpe_sync.sv" "$rtl/bpe_reset_sync.sv" "$rtl/bpe_clock_gate.sv" "$rtl/bpe_csr_port.sv" \
  "$root/tests/unit/bist_clock_gate_cell.sv" \
  "$root/tests/unit/csr_tb.sv" > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  echo "FAIL: csr_tb did not build"
  exit 1
}

# run each offset of clk against csr_clk; a missing PASS line counts as a failure
status=0
for offset in 0 625 1250 1875 3100 5600; do
  echo "csr_run: clk offset $offset ps"
  log="$work/run_$offset.log"
  "$work/csr_tb" +verilator+quiet +verilator+seed+${SEED:-1} +clk_offset_ps=$offset 2>&1 | tee "$log" || status=1
  grep -q '^PASS: ' "$log" || status=1
done

if [ $status -eq 0 ]; then
  echo "csr_run: PASS"
else
  echo "csr_run: FAIL"
fi
exit $status
