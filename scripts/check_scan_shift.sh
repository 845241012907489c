#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sim_timeout=${SIM_TIMEOUT:-1800}

usage() {
  echo "usage: $0 [--selftest] NETLIST" >&2
  exit 2
}

selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
[ $# -eq 1 ] || usage
netlist=$(realpath -m "$1")

# Run the whole check on one netlist in its own folder.
check() {
  local netlist=$1 work=$2
  rm -rf "$work"
  mkdir -p "$work"

  # check the tools and the kit's models
  local tool model
  for tool in python3 iverilog vvp timeout; do
    if ! command -v "$tool" > /dev/null; then
      echo "check_scan_shift: $tool is not installed"
      return 1
    fi
  done
  local models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  )
  for model in "$netlist" "${models[@]}"; do
    if [ ! -f "$model" ]; then
      echo "check_scan_shift: $model is missing"
      return 1
    fi
  done

  # trace the chains and write the testbench
  echo "check_scan_shift: tracing the chains of $netlist"
  python3 "$root/scripts/scan_chains.py" trace "$netlist" "$work" || return 1

  # build
  echo "check_scan_shift: building the simulation in $work"
  if ! iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/sim.vvp" "${models[@]}" \
      "$work/delayed_flops.v" "$work/netlist.v" "$work/scan_shift_tb.v" > "$work/build.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/build.log" | head -20
    echo "check_scan_shift: the simulation did not build"
    return 1
  fi

  # shift
  echo "check_scan_shift: shifting (log in $work/run.log)"
  local status=0
  timeout "$sim_timeout" vvp -n "$work/sim.vvp" > "$work/run.log" 2>&1 || status=$?
  grep '^scan_shift_tb:' "$work/run.log" || true
  if [ $status -ne 0 ]; then
    [ $status -eq 124 ] && echo "check_scan_shift: the simulation timed out after $sim_timeout s"
    tail -5 "$work/run.log"
    echo "check_scan_shift: the simulation stopped with status $status"
    return 1
  fi

  # compare each scan output with its scan input
  python3 "$root/scripts/scan_chains.py" compare "$netlist" "$work"
}

build=$root/build/checks/scan_shift
[ -z "${WORK_DIR:-}" ] || build=$(realpath -m "$WORK_DIR")
if [ $selftest -eq 0 ]; then
  if check "$netlist" "$build"; then
    echo "PASS: scan shift, every chain of $netlist"
    exit 0
  fi
  echo "FAIL: scan shift on $netlist"
  exit 1
fi

# Self-test: each broken copy must fail, and for the reason that the break gives.
failures=0
for mode in enable cut; do
  case $mode in
    enable)
      broken="one scan enable tied low"
      expect='chain 3: .* bits wrong' ;;
    cut)
      broken="one scan input tied low"
      expect='chain 3: .* reaches no scan flop|flops are on no chain' ;;
  esac
  work=$build/selftest_$mode
  mkdir -p "$work"
  echo "check_scan_shift: self-test, chain 3 with $broken"
  if ! python3 "$root/tests/cases/scan_shift_broken.py" "$mode" "$netlist" "$work.v"; then
    echo "FAIL: self-test could not write the broken netlist"
    exit 1
  fi
  log=$work.log
  if check "$work.v" "$work" 2>&1 | tee "$log"; then
    echo "FAIL: self-test, the check passed chain 3 with $broken"
    failures=$((failures + 1))
  elif grep -Eq "$expect" "$log"; then
    echo "check_scan_shift: self-test, chain 3 with $broken failed as it should"
  else
    echo "FAIL: self-test, chain 3 with $broken failed for another reason"
    failures=$((failures + 1))
  fi
done
if [ $failures -ne 0 ]; then
  exit 1
fi
echo "PASS: scan shift self-test, both broken netlists failed"
