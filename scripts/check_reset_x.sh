#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sim_timeout=${SIM_TIMEOUT:-1800}
design_json=$root/design.json
[ -z "${DESIGN_JSON:-}" ] || design_json=$(realpath -m "$DESIGN_JSON")
synthesized=$root/build/flow/1_2_yosys.v
[ -z "${SYNTH_NETLIST:-}" ] || synthesized=$(realpath -m "$SYNTH_NETLIST")

usage() {
  echo "usage: $0 [--selftest] [NETLIST]" >&2
  exit 2
}

selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
[ $# -le 1 ] || usage
netlist=${1:+$(realpath -m "$1")}

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
)

# Check the tools and the kit's models.
check_setup() {
  local tool model
  for tool in python3 iverilog vvp timeout; do
    if ! command -v "$tool" > /dev/null; then
      echo "check_reset_x: $tool is not installed"
      return 1
    fi
  done
  for model in "${models[@]}"; do
    if [ ! -f "$model" ]; then
      echo "check_reset_x: $model is missing"
      return 1
    fi
  done
}

# Build one design with the bench and run it; the bench's PASS line decides.
simulate() {
  local work=$1
  shift
  echo "check_reset_x: building the simulation in $work"
  if ! iverilog -g2012 -gno-assertions -DSYNTHESIS -DFUNCTIONAL -s reset_x_tb -o "$work/sim.vvp" \
      "${models[@]}" "$@" "$root/scripts/reset_x_tb.v" > "$work/build.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/build.log" | head -20
    echo "check_reset_x: the simulation did not build"
    return 1
  fi
  echo "check_reset_x: running (log in $work/run.log)"
  local status=0
  timeout "$sim_timeout" vvp -n "$work/sim.vvp" > "$work/run.log" 2>&1 || status=$?
  grep '^reset_x_tb:' "$work/run.log" || true
  if [ $status -ne 0 ]; then
    [ $status -eq 124 ] && echo "check_reset_x: the simulation timed out after $sim_timeout s"
    echo "check_reset_x: the simulation stopped with status $status"
    return 1
  fi
  grep -q '^reset_x_tb: PASS$' "$work/run.log"
}

# Run the bench on a gate-level netlist, with its flops' outputs delayed for Icarus.
check_netlist() {
  local netlist=$1 work=$2
  rm -rf "$work"
  mkdir -p "$work"
  if [ ! -f "$netlist" ]; then
    echo "check_reset_x: $netlist is missing"
    return 1
  fi
  echo "check_reset_x: netlist $netlist"
  python3 "$root/scripts/gate_netlist.py" delayed "$netlist" "$work" || return 1
  simulate "$work" "$work/delayed_flops.v" "$work/netlist.v"
}

# Try the RTL first. Icarus cannot read all of it, and then the synthesized netlist stands in.
check_rtl() {
  local work=$1
  rm -rf "$work"
  mkdir -p "$work"
  local files
  files=$(cd "$root" && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
    || { echo "check_reset_x: cannot read the RTL files from $design_json"; return 1; }
  echo "check_reset_x: reading the RTL of $design_json in Icarus"
  if (cd "$root" && iverilog -g2012 -gno-assertions -DSYNTHESIS -DFUNCTIONAL -s reset_x_tb -o "$work/sim.vvp" \
      "${models[@]}" $files "$root/scripts/reset_x_tb.v") > "$work/build.log" 2>&1; then
    simulate "$work" $(cd "$root" && realpath $files)
    return
  fi
  echo "check_reset_x: Icarus cannot read the RTL:"
  grep -v 'sorry: ifnone' "$work/build.log" | grep -E 'sorry|error' | head -8 | sed 's/^/  /'
  echo "check_reset_x: using the synthesized netlist instead"
  design="the synthesized netlist $synthesized"
  check_netlist "$synthesized" "$work/netlist"
}

build=$root/build/checks/reset_x
[ -z "${WORK_DIR:-}" ] || build=$(realpath -m "$WORK_DIR")
check_setup || { echo "FAIL: reset X check cannot run"; exit 1; }

if [ $selftest -eq 0 ]; then
  if [ -n "$netlist" ]; then
    check_netlist "$netlist" "$build/netlist" && status=0 || status=1
    design=$netlist
  else
    design="the RTL"
    check_rtl "$build/rtl" && status=0 || status=1
  fi
  # Name every gated flip-flop without a reset, which must be written before its first read.
  if ! python3 "$root/scripts/reset_x_gated.py" "${netlist:-$synthesized}" \
      "${GATED_LIST:-$root/scripts/reset_x_gated.txt}"; then
    status=1
  fi
  if [ $status -eq 0 ]; then
    echo "PASS: reset X, every control output known after reset on $design"
    exit 0
  fi
  echo "FAIL: reset X on $design"
  exit 1
fi

# Self-test: a copy with one control register's reset removed must fail on an unknown output.
design=${netlist:-$synthesized}
work=$build/selftest
mkdir -p "$build"
echo "check_reset_x: self-test, one control register's reset removed"
if ! python3 "$root/tests/cases/reset_x_unreset.py" "$design" "$work.v"; then
  echo "FAIL: self-test could not write the netlist without the reset"
  exit 1
fi
if check_netlist "$work.v" "$work"; then
  echo "FAIL: self-test, the check passed a netlist with a control register's reset removed"
  exit 1
fi
if ! grep -Eq '^reset_x_tb: csr_ack unknown in [0-9]+ samples' "$work/run.log"; then
  echo "FAIL: self-test, the check failed, but not on an unknown csr_ack"
  exit 1
fi
echo "check_reset_x: self-test, the netlist without the reset failed as it should"
echo "PASS: reset X self-test"
