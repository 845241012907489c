#!/usr/bin/env bash
# Burst writer unit test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WRITER_WORK:-$root/build/writer}
rtl=${WRITER_RTL:-$root/rtl}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
jobs=${WRITER_JOBS:-2}

# kit models, used in place and never copied
models=(
  "$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

sources=(
  "$rtl/bpe_pkg.sv"
  "$rtl/bpe_clock_gate.sv"
  "$rtl/bpe_writer.sv"
  "$root/tests/unit/writer_tb.sv"
)

for file in "${models[@]}" "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "writer: missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# write the random stream from the reference model
mkdir -p "$work"
echo "writer: writing vectors"
python3 "$root/tests/unit/writer_vectors.py" "$work/vectors" "${SEED:-1}"

# lint the writer alone
echo "writer: lint"
verilator --lint-only -Wall --top-module bpe_writer "$root/tests/unit/control_lint.vlt" \
  "$rtl/bpe_pkg.sv" "$rtl/bpe_clock_gate.sv" "$rtl/bpe_writer.sv" \
  "$root/tests/unit/datapath_clock_gate_cell.sv"

echo "writer: building in $work"
verilator --binary --timing --assert -j "$jobs" -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module writer_tb -Mdir "$work/obj" -o writer_tb \
  "${models[@]}" "${sources[@]}" > "$work/build.log" 2>&1 || {
    tail -30 "$work/build.log"
    echo "0 passed, 1 failed"
    exit 1
  }

echo "writer: running"
"$work/obj/writer_tb" +vectors="$work/vectors" +verilator+seed+"${SEED:-1}" | tee "$work/run.log"

# a run that stops early has no summary line and fails
grep -q '^[0-9]* passed, 0 failed$' "$work/run.log"
