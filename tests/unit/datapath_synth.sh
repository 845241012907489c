#!/usr/bin/env bash
# Datapath synthesis and timing check

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${DATAPATH_SYNTH_WORK:-$root/build/datapath}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

for tool in yosys sta; do
  command -v "$tool" >/dev/null || { echo "datapath synth: missing $tool"; echo "0 passed, 1 failed"; exit 1; }
done

passed=0
failed=0

# parse every datapath file, assertions included
mkdir -p "$work"
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
files="$root/rtl/bpe_pkg.sv"
for name in bpe_clock_gate bpe_sine_table bpe_soft_map bpe_lane bpe_fourth_power bpe_subblock_sum \
  bpe_window_sum bpe_angle bpe_trajectory bpe_phase_port bpe_phase_holder bpe_datapath; do
  files="$files $root/rtl/$name.sv"
done
echo "datapath synth: parsing with read_slang"
if yosys -p "read_liberty -lib $liberty; read_slang --top bpe_datapath --top bpe_soft_map $files; hierarchy -check" \
  > "$work/parse.log" 2>&1; then
  passed=$((passed + 1))
else
  echo "datapath synth: read_slang failed, see $work/parse.log"
  failed=$((failed + 1))
fi

for lanes in 4 2; do
  out=$work/lanes$lanes
  mkdir -p "$out"
  # set the lane count in a scratch copy of the package, whatever the package holds
  package=$out/bpe_pkg.sv
  sed -E "s/localparam int LANES = [0-9]+;/localparam int LANES = $lanes;/" "$root/rtl/bpe_pkg.sv" > "$package"
  grep -q "localparam int LANES = $lanes;" "$package"

  # synthesize with the slow-corner cells
  echo "datapath synth: LANES = $lanes"
  if ! DATAPATH_OUT=$out BPE_PACKAGE=$package yosys -c "$root/tests/unit/datapath_synth.tcl" > "$out/synth.log" 2>&1; then
    echo "datapath synth: yosys failed, see $out/synth.log"
    failed=$((failed + 1))
    continue
  fi

  # time the register paths
  if ! DATAPATH_OUT=$out sta -no_init -exit "$root/tests/unit/datapath_sta.tcl" > "$out/sta.log" 2>&1; then
    echo "datapath synth: sta failed, see $out/sta.log"
    failed=$((failed + 1))
    continue
  fi

  cells=$(awk '/ cells$/ {print $1; exit}' "$out/stat.txt")
  buffers=$(awk '/sg13g2_buf_/ {s += $1} END {print s + 0}' "$out/stat.txt")
  ties=$(awk '/sg13g2_tie/ {s += $1} END {print s + 0}' "$out/stat.txt")
  flops=$(awk '/sg13g2_dfrbp/ {s += $1} END {print s + 0}' "$out/stat.txt")
  slack=$(awk '/\((MET|VIOLATED)\)/ {print $5; exit}' "$out/worst_endpoints.txt")
  input_slack=$(awk '/slack \((MET|VIOLATED)\)/ {print $1; exit}' "$out/worst_input_paths.txt")
  if [ -z "$cells" ] || [ -z "$slack" ] || [ -z "$input_slack" ]; then
    echo "datapath synth: could not read the reports in $out"
    failed=$((failed + 1))
    continue
  fi
  echo "datapath synth: LANES = $lanes, $cells cells ($buffers buffers, $ties ties, $flops flops)"
  echo "datapath synth: worst register slack $slack ns, worst input slack $input_slack ns"
  if awk -v s="$slack" -v i="$input_slack" 'BEGIN {exit !(s >= 0 && i >= 0)}'; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
