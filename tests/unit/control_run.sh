#!/usr/bin/env bash
# Control unit test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${CONTROL_WORK:-$root/build/control/unit}
rtl=${CONTROL_RTL:-$root/rtl}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# kit models, used in place and never copied
models=(
  "$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

sources=(
  "$rtl/bpe_pkg.sv"
  "$rtl/bpe_clock_gate.sv"
  "$rtl/bpe_sram.sv"
  "${CONTROL_SOFT_MAP:-$rtl/bpe_soft_map.sv}"
  "$rtl/bpe_writer.sv"
  "$rtl/bpe_sequencer.sv"
  "$rtl/bpe_banks.sv"
  "$rtl/bpe_llr_out.sv"
  "$rtl/bpe_app_in.sv"
  "$root/tests/unit/control_datapath_echo.sv"
  "$root/tests/unit/control_tb.sv"
)

for file in "${models[@]}" "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

echo "building the control unit test in $work"
mkdir -p "$work"
verilator --binary --timing --assert -j 4 -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
  -Wwarn-PINMISSING -Werror-PINMISSING \
  --top-module control_tb -Mdir "$work" -o control_tb \
  "${models[@]}" "${sources[@]}" > "$work/build.log" 2>&1 || {
    tail -30 "$work/build.log"
    echo "0 passed, 1 failed"
    exit 1
  }

echo "running"
"$work/control_tb" | tee "$work/run.log"

# a run that stops early has no summary line and fails
grep -q '^[0-9]* passed, 0 failed$' "$work/run.log"
