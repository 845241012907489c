#!/usr/bin/env bash
# Enable duty of each load condition in the workload and the power virus
set -euo pipefail

netlist=$1
work=$2
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram_models=$kit/sg13g2_sram/verilog
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mkdir -p "$work"

fail() {
  echo "census_duty: FAIL, $*"
  exit 1
}

# two-state cell models for the cells that the RTL names
yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func -ignore_miss_dir \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
  || fail "yosys could not write the cell models"

# Build the activity bench on the netlist with the enables as outputs. The flat netlist becomes one C++
# function of 19 MB, which the compiler did not finish in 20 minutes with optimization, so it is built
# without.
sources=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$work/cells.v" tests/unit/datapath_clock_gate_cell.sv rtl/bpe_pkg.sv "$netlist"
  tb/bpe_tb_csr_host.sv tb/bpe_tb_symbol_source.sv tb/bpe_tb_decoder.sv tb/bpe_tb_llr_checker.sv tb/bpe_tb.sv
  tb/bpe_activity_tb.sv tb/bpe_activity.vlt)
echo "census_duty: building the bench on $netlist"
start=$(date +%s)
timeout 3600 verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --timescale 1ns/1ps --top-module bpe_activity_tb --trace-saif \
  --trace-underscore -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Mdir "$work/obj" -o sim "${sources[@]}" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the bench did not build"; }
echo "census_duty: built in $(( $(date +%s) - start )) s"

# run both tests and keep their activity
for test in workload power_virus; do
  echo "census_duty: running +test=$test"
  status=0
  timeout 1800 "$work/obj/sim" "+test=$test" "+activity=$work/$test.saif" "+period_ns=$period" \
    > "$work/$test.log" 2>&1 || status=$?
  grep -v '^- ' "$work/$test.log" | tail -1 | grep -q '^BENCH PASS' && [ $status -eq 0 ] \
    || { tail -5 "$work/$test.log"; fail "$test did not pass on the netlist (exit $status)"; }
  [ -s "$work/$test.saif" ] || fail "$test left no activity file"
done
echo "census_duty: activity in $work/workload.saif and $work/power_virus.saif"
