#!/usr/bin/env bash
# Register file unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/regs/regs_tb}

# build
echo "regs_run: building in $work"
mkdir -p "$work"
verilator --binary --timing -j 4 --assert --timescale 1ns/1ps --top-module regs_tb \
  -Mdir "$work" -o regs_tb \
  "$rtl/bpe_pkg.sv" "$rtl/bpe_clock_gate.sv" "$rtl/bpe_report_queue.sv" "$rtl/bpe_regs.sv" \
  "$root/tests/unit/bist_clock_gate_cell.sv" \
  "$root/tests/unit/regs_tb.sv" > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  echo "FAIL: regs_tb did not build"
  exit 1
}

# run; a missing PASS line counts as a failure
echo "regs_run: running"
log="$work/run.log"
status=0
"$work/regs_tb" +verilator+quiet +verilator+seed+${SEED:-1} 2>&1 | tee "$log" || status=1
grep -q '^PASS: ' "$log" || status=1

if [ $status -eq 0 ]; then
  echo "regs_run: PASS"
else
  echo "regs_run: FAIL"
fi
exit $status
