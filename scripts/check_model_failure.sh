#!/usr/bin/env bash
# Model check on a slow model with one wrong arc
set -uo pipefail

out=${1:-build/checks}
pin=${WRONG_ARC_PIN:-m_axis_llr_tvalid}
python=${PYTHON_EXE:-python3}
model=${SLOW_MODEL:-views/bpe_slow_1p08V_125C.lib}
mkdir -p "$out"

# make the arc a quarter too slow
"$python" tests/cases/model_wrong_arc.py --pin "$pin" "$model" "$out/model_wrong_arc.lib" \
  || { echo "check_model_failure: FAIL, no wrong model written"; exit 1; }

# Expect the check to fail on that port alone, by 100 ps or more.
echo "check_model_failure: running the model check at the slow corner"
if "$python" scripts/check_model.py --out "$out/model_wrong_arc" --model "slow=$out/model_wrong_arc.lib" slow \
  > "$out/model.expected_failure.log" 2>&1; then
  echo "check_model_failure: FAIL, the check passed on the wrong model"
  exit 1
fi
tail -1 "$out/model.expected_failure.log"
grep -E "^slow: $pin (setup|hold) differs by [-+][0-9]{3,}\." "$out/model_wrong_arc/failures.txt" \
  || { echo "check_model_failure: FAIL, the check failed, but not on $pin"; exit 1; }
others=$(grep -v -E "^slow: $pin " "$out/model_wrong_arc/failures.txt" | head -3)
[ -z "$others" ] || { echo "check_model_failure: FAIL, the check failed on other ports too: $others"; exit 1; }
echo "check_model_failure: PASS, the check failed on $pin as it should"
