"""Strict antenna check on small layouts"""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_antenna_strict.sh"
CASE = ROOT / "tests" / "cases" / "antenna_long_wire.py"
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)


def run_check(gds, out, top, path=None):
    environment = dict(os.environ)
    if path:
        environment["PATH"] = f"{path}:{environment['PATH']}"
    run = subprocess.run(["bash", str(SCRIPT), str(gds), str(out), top], cwd=ROOT, env=environment,
                         capture_output=True, text=True)
    print(run.stdout, run.stderr)
    return run.returncode, run.stdout.strip().splitlines()


@pytest.fixture(scope="module")
def case_gds(tmp_path_factory):
    gds = tmp_path_factory.mktemp("case") / "antenna_case.gds"
    subprocess.run([PYTHON, str(CASE), str(gds)], check=True)
    return gds


def test_long_wires_fail_with_their_count(case_gds, tmp_path):
    status, lines = run_check(case_gds, tmp_path, "antenna_case")
    assert status == 1
    assert lines[-1] == "check_antenna_strict: FAIL, 14 violations in 7 of 31 rules"
    assert "  Ant.b_Metal1: 2" in lines


def test_a_missing_top_cell_fails(case_gds, tmp_path):
    status, lines = run_check(case_gds, tmp_path, "bpe")
    assert status == 1
    assert lines[-1].startswith("check_antenna_strict: FAIL, KLayout stopped")


# Stand in for KLayout, so that each way of losing the report can be tried in a second.
FAKE_REPORTS = {
    "crash": ("kill -SEGV $$", "KLayout stopped with status"),
    "no report": ("exit 0", "no report"),
    "truncated": ("printf '<report-database><categories>' > \"$report\"", "is unreadable"),
    "empty items": ("printf '<report-database><top-cell>antenna_case</top-cell><categories/><items/>"
                    "</report-database>' > \"$report\"", "lacks the rules Ant.a"),
    "other file": ("printf '<html/>' > \"$report\"", "has no categories or items"),
}


@pytest.mark.parametrize("name", sorted(FAKE_REPORTS))
def test_a_lost_report_fails(case_gds, tmp_path, name):
    action, reason = FAKE_REPORTS[name]
    fake = tmp_path / "bin"
    fake.mkdir()
    (fake / "klayout").write_text(
        "#!/usr/bin/env bash\n"
        "for argument; do case $argument in report=*) report=${argument#report=} ;; esac; done\n"
        f"{action}\n")
    (fake / "klayout").chmod(0o755)
    status, lines = run_check(case_gds, tmp_path / "out", "antenna_case", path=fake)
    assert status == 1
    assert lines[-1].startswith("check_antenna_strict: FAIL") and reason in lines[-1]


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
