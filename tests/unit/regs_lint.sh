#!/usr/bin/env bash
# Lint and parse of the register port, register file and BIST
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
unit=$root/tests/unit
status=0

# lint each unit with every warning on
echo "regs_lint: verilator bpe_regs"
verilator --lint-only -Wall --top-module bpe_regs "$unit/regs_lint.vlt" \
  "$rtl/bpe_pkg.sv" "$rtl/bpe_clock_gate.sv" "$rtl/bpe_report_queue.sv" "$rtl/bpe_regs.sv" \
  "$unit/bist_clock_gate_cell.sv" || status=1

echo "regs_lint: verilator bpe_csr_port"
verilator --lint-only -Wall --top-module bpe_csr_port \
  "$rtl/bpe_sync.sv" "$rtl/bpe_clock_gate.sv" "$rtl/bpe_csr_port.sv" \
  "$unit/bist_clock_gate_cell.sv" || status=1

echo "regs_lint: verilator bpe_bist"
verilator --lint-only -Wall --top-module bpe_bist "$unit/regs_lint.vlt" \
  "$rtl/bpe_pkg.sv" "$rtl/bpe_clock_gate.sv" "$rtl/bpe_bist.sv" \
  "$unit/bist_clock_gate_cell.sv" "$unit/bist_buffer_cell.sv" || status=1

# parse with the synthesis front end, as synthesis reads it and with the assertions skipped
liberty=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sources="$rtl/bpe_pkg.sv $rtl/bpe_sync.sv $rtl/bpe_clock_gate.sv $rtl/bpe_report_queue.sv"
for top in bpe_regs bpe_csr_port bpe_bist; do
  echo "regs_lint: read_slang $top"
  yosys -q -p "read_liberty -lib $liberty; read_slang -D SYNTHESIS --top $top $sources $rtl/$top.sv" || status=1
  yosys -q -p "read_liberty -lib $liberty; read_slang --ignore-assertions --top $top $sources $rtl/$top.sv" || status=1
done

if [ $status -eq 0 ]; then
  echo "regs_lint: PASS"
else
  echo "regs_lint: FAIL"
fi
exit $status
