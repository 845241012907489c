#!/usr/bin/env bash
# Datapath unit test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${DATAPATH_WORK:-$root/build/unit}
rtl=${DATAPATH_RTL:-$root/rtl}
jobs=4

sources=(
  "$rtl/bpe_clock_gate.sv"
  "$rtl/bpe_sine_table.sv"
  "$rtl/bpe_soft_map.sv"
  "$rtl/bpe_lane.sv"
  "$rtl/bpe_fourth_power.sv"
  "$rtl/bpe_subblock_sum.sv"
  "$rtl/bpe_window_sum.sv"
  "$rtl/bpe_angle.sv"
  "$rtl/bpe_trajectory.sv"
  "$rtl/bpe_phase_port.sv"
  "$rtl/bpe_phase_holder.sv"
  "$rtl/bpe_datapath.sv"
  "$root/tests/unit/datapath_clock_gate_cell.sv"
  "$root/tests/unit/datapath_tb.sv"
)

for file in "$rtl/bpe_pkg.sv" "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "datapath: missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# write the vectors from the reference model
mkdir -p "$work"
echo "datapath: writing vectors"
python3 "$root/tests/unit/datapath_vectors.py" "$work/vectors"

# lint the datapath at the package's lane count
echo "datapath: lint"
verilator --lint-only -Wall "$root/tests/unit/datapath_lint.vlt" "$rtl/bpe_pkg.sv" \
  "${sources[@]:0:12}" "$root/tests/unit/datapath_clock_gate_cell.sv" --top-module bpe_datapath

passed=0
failed=0

# build and run at four and two lanes, each from a scratch copy of the package
for lanes in 4 2; do
  build=$work/lanes$lanes
  mkdir -p "$build"
  package=$build/bpe_pkg.sv
  sed -E "s/localparam int LANES = [0-9]+;/localparam int LANES = $lanes;/" "$rtl/bpe_pkg.sv" > "$package"
  grep -q "localparam int LANES = $lanes;" "$package"
  echo "datapath: building LANES = $lanes"
  verilator --binary --timing --assert -Wno-fatal -j "$jobs" -O2 \
    --top-module datapath_tb --Mdir "$build/obj" -o datapath_tb \
    "$package" "${sources[@]}" > "$build/build.log" 2>&1 || {
      echo "datapath: build failed, see $build/build.log"
      failed=$((failed + 1))
      continue
    }
  for gap in 0 30; do
    log=$build/run_gap$gap.log
    echo "datapath: running LANES = $lanes, gap $gap%"
    if "$build/obj/datapath_tb" +vectors="$work/vectors" +gap="$gap" +seed=$((7 + gap)) > "$log" 2>&1 \
      && grep -q "^1 passed, 0 failed" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    grep -E "^(datapath|ERROR|%Error)" "$log" | head -30
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
