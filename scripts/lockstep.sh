#!/usr/bin/env bash
# Lockstep simulation against a reference commit
set -euo pipefail

design=${DESIGN_JSON:-design.json}
ref=${LOCKSTEP_REF:-5014333}
work=${WORK_DIR:-build/lockstep}
parallel=${LOCKSTEP_JOBS:-2}
run_timeout=${RUN_TIMEOUT:-900}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram_models=$kit/sg13g2_sram/verilog

fail() {
  echo "lockstep: FAIL, $*"
  exit 1
}

for tool in python3 yosys verilator git timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$design" tests/unit/datapath_clock_gate_cell.sv "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "$file is missing"
done
start=$(date +%s)
mkdir -p "$work"

# Write both copies of the RTL, the register list and the top that holds both.
rm -rf "$work/src"
python3 scripts/lockstep.py --design "$design" --ref "$ref" --out "$work/src" \
  || { echo "lockstep: FAIL, no lockstep top for $design against $ref"; exit 1; }
read -r registers bits < "$work/src/counts.txt"

# Read the bench, its runs and the first clock's period from the design description.
eval "$(python3 - "$design" <<'PY'
import json
import shlex
import sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(f'bench_top={shlex.quote(bench["top"])}')
print(f'bench_files=({" ".join(shlex.quote(name) for name in bench["files"])})')
print(f'macros=({" ".join(shlex.quote(name) for name in design.get("macros") or [])})')
print(f'period={design["clocks"][0]["period_ns"]}')
print(f'runs=({" ".join(shlex.quote(entry) for entry in bench["plusargs"])})')
PY
)"
[ ${#runs[@]} -gt 0 ] || fail "$design lists no bench run"

# Build the simulation, unless its sources and settings are those of the last build.
mapfile -t generated < "$work/src/files.txt"
sources=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in "${macros[@]}"; do
  sources+=("$sram_models/$macro.v")
done
sources+=(tests/unit/datapath_clock_gate_cell.sv "${generated[@]}" "${bench_files[@]}")
flags=(--binary --timing -j 4 --timescale 1ns/1ps --top-module "$bench_top" -DFUNCTIONAL
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -CFLAGS -O0)
key=$( (verilator --version; cat "${sources[@]}"; echo "${flags[*]}") | sha256sum | cut -d' ' -f1)
if [ -x "$work/obj/sim" ] && [ "$(cat "$work/sim.key" 2>/dev/null)" = "$key" ]; then
  echo "lockstep: the simulation is up to date"
else
  echo "lockstep: building the simulation of both designs (about a minute)"
  rm -rf "$work/sim.key" "$work/obj"
  built=$(date +%s)
  timeout 3600 verilator "${flags[@]}" -Mdir "$work/obj" -o sim "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "the simulation did not build, see $work/build.log"; }
  echo "$key" > "$work/sim.key"
  echo "lockstep: built in $(( $(date +%s) - built )) s"
fi

# Run every bench entry as signoff does, from the project's root with the period last, two at a time.
rm -rf "$work/runs"
mkdir -p "$work/runs"
ran=$(date +%s)
for index in "${!runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n || true
  done
  echo "lockstep: running ${runs[$index]}"
  (
    status=0
    # shellcheck disable=SC2086
    timeout "$run_timeout" "$work/obj/sim" ${runs[$index]} "+period_ns=$period" > "$work/runs/$index.log" 2>&1 \
      || status=$?
    echo $status > "$work/runs/$index.status"
  ) &
done
wait

# Judge each run on its bench verdict, the comparison and the samples it took.
failed=()
for index in "${!runs[@]}"; do
  name=$(echo "${runs[$index]}" | sed 's/^+//; s/ +/,/g')
  log=$work/runs/$index.log
  status=$(cat "$work/runs/$index.status" 2>/dev/null || echo missing)
  samples=$(sed -n 's/^lockstep: \([0-9]*\) samples on clk and \([0-9]*\) on csr_clk.*/\1 \2/p' "$log")
  difference=$(grep -m 1 '^LOCKSTEP FAIL' "$log" || true)
  if [ -n "$difference" ]; then
    echo "lockstep: FAIL $name: $(echo "$difference" | sed "s/^LOCKSTEP FAIL: test=[^,]*, //")"
    grep '^LOCKSTEP FAIL' "$log" | sed -n '2,9p' | sed 's/^/lockstep:   /'
    failed+=("$name")
  elif [ "$status" != 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -q '^BENCH FAIL' "$log"; then
    echo "lockstep: FAIL $name: the bench did not pass (exit $status), see $log"
    grep -v '^- ' "$log" | tail -3 | sed 's/^/lockstep:   /'
    failed+=("$name")
  elif [ -z "$samples" ] || [ "${samples% *}" -eq 0 ] || [ "${samples#* }" -eq 0 ]; then
    echo "lockstep: FAIL $name: no comparison was made, see $log"
    failed+=("$name")
  else
    echo "lockstep: PASS $name (${samples% *} samples on clk, ${samples#* } on csr_clk)"
  fi
done
echo "lockstep: runs took $(( $(date +%s) - ran )) s, $(( $(date +%s) - start )) s in all"

if [ ${#failed[@]} -gt 0 ]; then
  echo "lockstep: FAIL, ${#failed[@]} of ${#runs[@]} runs differ or fail (${failed[*]}), $registers registers ($bits bits) compared against $ref"
  exit 1
fi
echo "lockstep: PASS, ${#runs[@]} runs, $registers registers ($bits bits) compared on every cycle against $ref"
