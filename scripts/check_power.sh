#!/usr/bin/env bash
# Power of the power virus against the workload
set -euo pipefail

netlist=${1:-build/flow/6_final.v}
odb=${ODB:-build/flow/6_final.odb}
signoff_out=${SIGNOFF_OUT:-build/signoff}
work=${WORK_DIR:-build/power}
design=${DESIGN_JSON:-design.json}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram_models=$kit/sg13g2_sram/verilog
corner=typ_1p20V_25C
min_ratio=${MIN_RATIO:-1}

fail() {
  echo "check_power: FAIL, $*"
  exit 1
}

for file in "$netlist" "$odb" "$design" "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib" \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "$file is missing"
done
for tool in yosys verilator openroad; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work"

# Read the bench, its runs and the clock period from the design description. The activity top and its
# Verilator settings sit beside the bench's top file.
eval "$(python3 - "$design" <<'PY'
import json
import os
import sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
tops = [name for name in bench["files"] if os.path.basename(name) == f'{bench["top"]}.sv']
runs = {}
for entry in bench["plusargs"]:
    for test in ("workload", "power_virus"):
        if f"+test={test}" in entry.split():
            runs[test] = entry
print(f'bench_files="{" ".join(bench["files"])}"')
print(f'bench_dir="{os.path.dirname(tops[0]) if len(tops) == 1 else ""}"')
print(f'package="{" ".join(name for name in design["files"] if name.endswith("_pkg.sv"))}"')
print(f'period={design["clocks"][0]["period_ns"]}')
print(f'workload_args="{runs.get("workload", "")}"')
print(f'virus_args="{runs.get("power_virus", "")}"')
PY
)"
[ -n "$workload_args" ] && [ -n "$virus_args" ] || fail "$design lists no workload or power_virus run"
[ -n "$bench_dir" ] || fail "$design lists no single bench top file"
for file in "$bench_dir/bpe_activity_tb.sv" "$bench_dir/bpe_activity.vlt"; do
  [ -f "$file" ] || fail "$file is missing"
done
echo "check_power: netlist $netlist, database $odb, bench $bench_dir of $design, clk period $period ns"

# Write two-state cell models from the corner's Liberty. The clock gate has no function there, so it
# takes the project's own model.
yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func -ignore_miss_dir \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib; write_verilog -noattr $work/cells.v" \
  || fail "yosys could not write the cell models"

# Build the bench on the netlist, unless the netlist, models and bench are the ones of the last build.
sources=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$work/cells.v" tests/unit/datapath_clock_gate_cell.sv $package "$netlist" $bench_files
  "$bench_dir/bpe_activity_tb.sv" "$bench_dir/bpe_activity.vlt")
flags=(--main --exe --timing --timescale 1ns/1ps --top-module bpe_activity_tb --trace-saif --trace-underscore
  -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style)
# Verilator inlines every task of the bench's test program into a few coroutines, one of them some
# 290,000 lines of C++ in one function, which the compiler took from 3,128 s to over 3,600 s to
# optimize at -Os (at -O1 that file alone had not compiled after 1,248 s). The C++ files that hold
# the bench's initial processes are therefore compiled without optimization, and the rest, the
# netlist's evaluation, as Verilator sets it. On the release 1.4 netlist that build took 887 s with
# two jobs, and both activity files were byte for byte those of a build with no optimization at all.
# BUILD_UNOPTIMIZED=1 builds every file without optimization.
make_flags=(-j 4)
if [ "${BUILD_UNOPTIMIZED:-0}" = 1 ]; then
  make_flags+=(OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0)
fi
key=$( (cat "${sources[@]}"; echo "${flags[*]} bench processes at -O0 ${BUILD_UNOPTIMIZED:-0}") | sha256sum | cut -d' ' -f1)
# A bench that another work folder (BENCH_FROM) built from the same key is copied.
if [ -x "$work/obj/sim" ] && [ "$(cat "$work/sim.key" 2>/dev/null)" = "$key" ]; then
  echo "check_power: bench on the netlist is up to date"
elif [ -n "${BENCH_FROM:-}" ] && [ -x "$BENCH_FROM/obj/sim" ] && [ "$(cat "$BENCH_FROM/sim.key" 2>/dev/null)" = "$key" ]; then
  echo "check_power: taking the bench on the same netlist and sources from $BENCH_FROM"
  rm -f "$work/sim.key"
  mkdir -p "$work/obj"
  cp "$BENCH_FROM/obj/sim" "$work/obj/sim"
  echo "$key" > "$work/sim.key"
else
  echo "check_power: building the bench on the netlist (several minutes)"
  rm -f "$work/sim.key"
  rm -rf "$work/obj"
  timeout 1800 verilator "${flags[@]}" -Mdir "$work/obj" -o sim "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "Verilator did not translate the bench on the netlist"; }
  # The bench's initial processes, by the definitions of their coroutines; a missing one fails.
  mapfile -t program_files < <(cd "$work/obj" && grep -l '^VlCoroutine .*___eval_initial__TOP__Vtiming' \
    Vbpe_activity_tb___024root__*.cpp | grep -v '__Slow\.cpp$')
  [ ${#program_files[@]} -gt 0 ] || fail "no C++ file of $work/obj holds the bench's initial processes"
  {
    echo "# Written by scripts/check_power.sh: the bench's initial processes without optimization"
    echo "include Vbpe_activity_tb.mk"
    for file in "${program_files[@]}"; do
      echo "${file%.cpp}.o: OPT_FAST = -O0"
      # The precompiled header is built with -Os and is refused at -O0; the file includes the header.
      echo "${file%.cpp}.o: VK_PCH_I_FAST ="
    done
  } > "$work/obj/bench.mk"
  echo "check_power: compiling ${program_files[*]} without optimization" | tee -a "$work/build.log"
  timeout 3600 make -C "$work/obj" -f bench.mk "${make_flags[@]}" sim >> "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "the bench did not build on the netlist"; }
  echo "$key" > "$work/sim.key"
fi

# Run both tests as signoff's bench does, with the period last, and keep their activity.
for test in workload power_virus; do
  args=$workload_args
  [ $test = power_virus ] && args=$virus_args
  echo "check_power: running $args on the netlist"
  rm -f "$work/$test.saif"
  status=0
  # shellcheck disable=SC2086
  timeout 900 "$work/obj/sim" $args "+activity=$work/$test.saif" "+period_ns=$period" \
    > "$work/$test.log" 2>&1 || status=$?
  grep -v '^- ' "$work/$test.log" | tail -1 | grep -q '^BENCH PASS' && [ $status -eq 0 ] \
    || { tail -5 "$work/$test.log"; fail "$test did not pass on the netlist (exit $status)"; }
  [ -s "$work/$test.saif" ] || fail "$test left no activity file"
done

# Report power with each test's activity at the typical corner, on extracted parasitics where they exist
# (signoff's, or those that SPEF names).
spef=${SPEF:-$signoff_out/parasitics/$corner.spef}
cat > "$work/power.tcl" <<TCL
read_db $odb
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/\${master}_$corner.lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[file exists $spef]} {
  puts "parasitics: extracted, $spef"
  read_spef $spef
} else {
  puts "parasitics: estimated from placement (no $spef)"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
read_saif -scope bpe_activity_tb/bench/dut \$::env(SAIF)
report_activity_annotation
report_power -digits 6
TCL

declare -A cells
for test in workload power_virus; do
  SAIF=$work/$test.saif timeout 1800 openroad -no_init -exit -threads 2 "$work/power.tcl" > "$work/$test.power.log" 2>&1 \
    || { tail -5 "$work/$test.power.log"; fail "openroad stopped on the power of $test"; }
  grep '^parasitics:' "$work/$test.power.log" | sed "s/^/check_power: $test /"
  ! grep -q 'spef.*not found' "$work/$test.power.log" || fail "$spef names nets or pins that the database lacks"

  # Count the pins that the simulation annotated; unannotated ones get propagated guesses.
  annotated=$(awk '$1 == "saif" {print $2}' "$work/$test.power.log")
  unannotated=$(awk '$1 == "unannotated" {print $2}' "$work/$test.power.log")
  [ -n "$annotated" ] && [ -n "$unannotated" ] || fail "no activity annotation report for $test"
  share=$(awk -v a="$annotated" -v u="$unannotated" 'BEGIN {printf "%.1f", 100 * a / (a + u)}')
  echo "check_power: $test annotated $annotated pins from the simulation ($share%)"
  awk -v s="$share" 'BEGIN {exit !(s >= 90)}' || fail "$test annotated under 90% of the pins"

  # Take the standard cells' part as the total less macros and pads.
  total=$(awk '$1 == "Total" && NF == 6 {print $5}' "$work/$test.power.log")
  macro=$(awk '$1 == "Macro" {print $5}' "$work/$test.power.log")
  pad=$(awk '$1 == "Pad" {print $5}' "$work/$test.power.log")
  [ -n "$total" ] && [ -n "$macro" ] && [ -n "$pad" ] || fail "no power table for $test"
  cells[$test]=$(awk -v t="$total" -v m="$macro" -v p="$pad" 'BEGIN {printf "%.3f", 1000 * (t - m - p)}')
  printf 'check_power: %-12s total %.3f mW, macros %.3f mW, standard cells %s mW\n' $test \
    "$(awk -v x="$total" 'BEGIN {print 1000 * x}')" "$(awk -v x="$macro" 'BEGIN {print 1000 * x}')" "${cells[$test]}"
done

ratio=$(awk -v v="${cells[power_virus]}" -v w="${cells[workload]}" 'BEGIN {printf "%.3f", v / w}')
if awk -v r="$ratio" -v m="$min_ratio" 'BEGIN {exit !(r > m)}'; then
  echo "check_power: PASS, the power virus takes $ratio times the workload's standard-cell power (more than $min_ratio)"
else
  echo "check_power: FAIL, the power virus takes $ratio times the workload's standard-cell power, not more than $min_ratio"
  exit 1
fi
