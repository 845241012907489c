#!/usr/bin/env bash
# Port timing of passes, reports and APP waits, at both lane counts

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${PORT_TIMING_WORK:-$root/build/port_timing}
pdk=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# kit models, used in place and never copied
models=(
  "$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "${models[@]}"; do
  [ -f "$file" ] || { echo "port_timing_run: FAIL, $file is missing"; exit 1; }
done

# design files as design.json lists them, the package left out
mapfile -t sources < <(cd "$root" && python3 -c '
import json
for name in json.load(open("design.json"))["files"]:
    if not name.endswith("bpe_pkg.sv"):
        print(name)')

failed=0
for lanes in 2 4; do
  out=$work/lanes$lanes
  mkdir -p "$out"

  # build with a copy of the package at this lane count
  sed -E "s/localparam int LANES = [0-9]+;/localparam int LANES = $lanes;/" "$root/rtl/bpe_pkg.sv" > "$out/bpe_pkg.sv"
  grep -q "localparam int LANES = $lanes;" "$out/bpe_pkg.sv"
  echo "port_timing_run: building LANES = $lanes in $out"
  (cd "$root" && verilator --binary --timing -j 2 --timescale 1ns/1ps -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -CFLAGS -O0 \
    --top-module port_timing_tb -Mdir "$out/obj" -o sim "${models[@]}" "$out/bpe_pkg.sv" "${sources[@]}" \
    tests/unit/port_timing_tb.sv) > "$out/build.log" 2>&1 || {
    tail -20 "$out/build.log"
    echo "port_timing_run: FAIL, LANES = $lanes did not build"
    exit 1
  }

  # run it, and take only an explicit pass
  echo "port_timing_run: running LANES = $lanes"
  timeout 600 "$out/obj/sim" > "$out/run.log" 2>&1 || true
  grep '^port_timing:\|^FAIL' "$out/run.log" || true
  if ! grep -q '^port_timing: PASS$' "$out/run.log"; then
    echo "port_timing_run: FAIL at LANES = $lanes"
    failed=1
  fi
done

[ "$failed" -eq 0 ] && echo "port_timing_run: PASS"
exit "$failed"
