#!/usr/bin/env bash
# Register port reset arrival test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/regs/csr_reset}
pdk=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
macros=("$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v")
mkdir -p "$work"

fail() {
  echo "FAIL: $1"
  echo "csr_reset_run: FAIL"
  exit 1
}

# declare the SRAM macros as black boxes for yosys
echo "csr_reset_run: working in $work"
for model in "${macros[@]}"; do
  name=$(basename "$model" .v)
  echo "(* blackbox *) module $name ("
  grep -E '^\s*(input|output)\b' "$model" \
    | sed -E 's/^\s*(input|output)\s*(\[[^]]*\])?\s*(\w+)\s*;.*/  \1 \2 \3,/' | sed '$ s/,$//'
  echo ");"
  echo "endmodule"
done > "$work/macros.v"

# read the whole block into one flat netlist
echo "csr_reset_run: reading the RTL"
sources=$(echo "$rtl"/*.sv)
yosys -q -l "$work/read.log" -p "
  read_slang -D SYNTHESIS --ignore-assertions --top bpe $sources \
    $root/tests/unit/bist_clock_gate_cell.sv $root/tests/unit/bist_buffer_cell.sv $work/macros.v
  hierarchy -top bpe
  memory_collect
  techmap t:\$bwmux
  opt_clean
  setundef -zero -undriven
  write_json $work/read.json
" > /dev/null 2>&1 || fail "yosys could not read the RTL, see $work/read.log"

# give every flop that a reset reaches its own reset arrival
python3 "$root/tests/unit/csr_reset_skew.py" "$work/read.json" --top bpe \
  --out "$work/skew.json" --elements "$work/elements.txt" || fail "netlist rewrite"
yosys -q -l "$work/write.log" -p "read_json $work/skew.json; hierarchy -top bpe; write_verilog -noattr $work/netlist.v" \
  > /dev/null 2>&1 || fail "yosys could not write the netlist, see $work/write.log"
elements=$(wc -l < "$work/elements.txt")

# build
echo "csr_reset_run: building the testbench on $elements storage bits"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module csr_reset_tb \
  -DELEMENTS="$elements" -Mdir "$work/obj" -o csr_reset_tb \
  "$work/netlist.v" "${macros[@]}" "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tests/unit/csr_reset_tb.sv" > "$work/build.log" 2>&1 || {
  tail -30 "$work/build.log"
  fail "csr_reset_tb did not build"
}

# run; a missing PASS line counts as a failure
echo "csr_reset_run: running"
log="$work/run.log"
status=0
stdbuf -oL "$work/obj/csr_reset_tb" +elements="$work/elements.txt" "$@" 2>&1 | tee "$log" || status=1
grep -q '^PASS: ' "$log" || status=1

if [ $status -eq 0 ]; then
  echo "csr_reset_run: PASS"
else
  echo "csr_reset_run: FAIL"
fi
exit $status
