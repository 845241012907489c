"""Testbench cases against the reference model"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def test_cases_match_the_model():
    run = subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--check"],
                         cwd=ROOT, capture_output=True, text=True)
    print(run.stdout, run.stderr)
    assert run.returncode == 0, run.stdout + run.stderr


def test_cases_stay_small():
    size = sum(path.stat().st_size for path in (ROOT / "tests" / "cases").iterdir())
    assert size < 1_000_000, f"tests/cases holds {size} bytes"
