#!/usr/bin/env bash
# Angle unit sharing test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${ANGLE_SHARE_WORK:-$root/build/unit/angle_share}
rtl=${ANGLE_SHARE_RTL:-$root/rtl}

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
  "$root/tests/unit/angle_share_tb.sv"
)

for file in "$rtl/bpe_pkg.sv" "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "angle_share: missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

passed=0
failed=0

# build and run at four and two lanes, each from a scratch copy of the package
for lanes in 4 2; do
  build=$work/lanes$lanes
  mkdir -p "$build"
  package=$build/bpe_pkg.sv
  sed -E "s/localparam int LANES = [0-9]+;/localparam int LANES = $lanes;/" "$rtl/bpe_pkg.sv" > "$package"
  grep -q "localparam int LANES = $lanes;" "$package"
  echo "angle_share: building LANES = $lanes"
  verilator --binary --timing --assert -Wno-fatal -j 2 -O2 \
    --top-module angle_share_tb --Mdir "$build/obj" -o angle_share_tb \
    "$package" "${sources[@]}" > "$build/build.log" 2>&1 || {
      echo "angle_share: build failed, see $build/build.log"
      failed=$((failed + 1))
      continue
    }
  log=$build/run.log
  echo "angle_share: running LANES = $lanes"
  if "$build/obj/angle_share_tb" +seed=3 > "$log" 2>&1 && grep -q "^1 passed, 0 failed" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "^(angle_share|ERROR|%Error)" "$log" | head -30
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
