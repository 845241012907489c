#!/usr/bin/env python3
"""Lockstep on RTL with a lost write condition"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Each case changes one RTL file of design.json, where the pattern must match exactly once. A case passes
# when the lockstep fails and every register that differs first in a failing run matches the group. A
# case of kind "unmatched" passes when the lockstep refuses the design for lacking a register of the group.
CASES = [
    # name, file, pattern (regular expression), replacement, group, kind
    ("cooldown_fill", "rtl/bpe_app_in.sv",
     r"if \(\(correlated && last_beat\) \|\| \(fill && fill_last\)\) begin", "if (correlated && last_beat) begin",
     r"u_app_in\.cooldown", "differs"),
    ("correlation_gate", "rtl/bpe_datapath.sv",
     r"assign correlation_enable = \|app_stage\[APP_WORD_STAGE\+1:APP_WORD_STAGE\];",
     "assign correlation_enable = app_stage[APP_WORD_STAGE];",
     r"u_datapath\.g_lane\[[0-9]\]\.u_lane\.(product_[a-z]+|correlation_[xy])", "differs"),
    ("report_gate", "rtl/bpe_sequencer.sv",
     r"\.enable    \(report_load\),", ".enable    (result_take),",
     r"u_sequencer\.report_[a-z_]+", "differs"),
    ("history_gate", "rtl/bpe_window_sum.sv",
     r"\.enable    \(step\),", ".enable    (sum_valid),",
     r"u_datapath\.u_(app|fourth)_window\.(history_[xy]|step_count)", "differs"),
    ("renamed_register", "rtl/bpe_app_in.sv", r"\bcooldown\b", "cool_down", r"u_app_in\.cooldown", "unmatched"),
]


def write_copy(work, name, path, pattern, replacement, kind):
    """Copy the RTL of design.json into the case's folder, with the one change, and a design.json for it."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    if path not in design["files"]:
        sys.exit(f"lockstep_enable: {name}: {path} is no file of design.json")
    # keep the case's lockstep folder, whose simulation is reused while the copy stays the same
    folder = os.path.join(work, name)
    shutil.rmtree(os.path.join(folder, "src"), ignore_errors=True)
    copies = []
    for source in design["files"]:
        target = os.path.join(folder, "src", source)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(os.path.join(ROOT, source)) as handle:
            text = handle.read()
        if source == path:
            text, count = re.subn(pattern, replacement, text)
            if count == 0 or (kind == "differs" and count != 1):
                sys.exit(f"lockstep_enable: {name}: the pattern matches {count} times in {path}")
            print(f"lockstep_enable: {name}: {count} replaced in {path} by '{replacement}'")
        with open(target, "w") as handle:
            handle.write(text)
        copies.append(os.path.relpath(target, ROOT))
    design["files"] = copies
    with open(os.path.join(folder, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
    return folder


def run_case(work, ref, case):
    name, path, pattern, replacement, group, kind = case
    folder = write_copy(work, name, path, pattern, replacement, kind)
    lockstep_work = os.path.join(folder, "lockstep")
    log = os.path.join(folder, "lockstep.log")
    environment = dict(os.environ, DESIGN_JSON=os.path.relpath(os.path.join(folder, "design.json"), ROOT),
                       WORK_DIR=os.path.relpath(lockstep_work, ROOT), LOCKSTEP_REF=ref)
    print(f"lockstep_enable: {name}: running the lockstep, log in {os.path.relpath(log, ROOT)}")
    with open(log, "w") as handle:
        process = subprocess.Popen([os.path.join(ROOT, "scripts", "lockstep.sh")], cwd=ROOT, env=environment,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("lockstep: PASS") or line.startswith("lockstep: FAIL") or "built in" in line:
                print(f"  {line.rstrip()}")
        status = process.wait()
    if status == 0:
        print(f"lockstep_enable: {name}: FAIL, the lockstep passed where it should have failed")
        return False
    with open(log) as handle:
        output = handle.read()

    if kind == "unmatched":
        named = re.findall(r"^lockstep: (\S+): the design under test lacks this register", output, re.M)
        wanted = [register for register in named if re.fullmatch(group, register)]
        if wanted:
            print(f"lockstep_enable: {name}: pass, the lockstep refused the design for lacking {', '.join(wanted)}")
            return True
        print(f"lockstep_enable: {name}: FAIL, the lockstep failed without naming a missing register of {group}")
        return False

    # Judge the first differences of every failing run, which the outputs may join on the same sample.
    failing = 0
    strays = []
    found = set()
    for run_log in sorted(glob.glob(os.path.join(lockstep_work, "runs", "*.log"))):
        with open(run_log) as handle:
            lines = [line for line in handle if line.startswith("LOCKSTEP FAIL")]
        if not lines:
            continue
        failing += 1
        for line in lines:
            match = re.match(r"LOCKSTEP FAIL: test=.*?, (\S+) differs at", line)
            if not match or match[1] == "output":
                continue
            # a memory word is named with its index
            register = re.sub(r"\[[0-9]+\]$", "", match[1])
            if re.fullmatch(group, register):
                found.add(register)
            else:
                strays.append(register)
    bench_only = re.findall(r"^lockstep: FAIL (\S+): the bench did not pass", output, re.M)
    if bench_only:
        print(f"lockstep_enable: {name}: FAIL, runs {', '.join(bench_only)} failed on the bench before any difference")
        return False
    if strays:
        print(f"lockstep_enable: {name}: FAIL, registers outside the group differed first: {', '.join(sorted(set(strays)))}")
        return False
    if failing == 0 or not found:
        print(f"lockstep_enable: {name}: FAIL, no run named a register of {group}")
        return False
    print(f"lockstep_enable: {name}: pass, {failing} of the runs failed first on {', '.join(sorted(found))}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="names of cases of the table; all when none is given")
    parser.add_argument("--ref", default="5014333", help="commit of the reference RTL")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "lockstep_failure"))
    parser.add_argument("--case", nargs=5, metavar=("NAME", "FILE", "PATTERN", "REPLACEMENT", "GROUP"),
                        help="a case of kind differs that the table does not hold")
    args = parser.parse_args()

    table = {case[0]: case for case in CASES}
    if args.case:
        chosen = [(*args.case, "differs")]
    else:
        unknown = [name for name in args.cases if name not in table]
        if unknown:
            sys.exit(f"lockstep_enable: no case {', '.join(unknown)}; the table holds {', '.join(table)}")
        chosen = [table[name] for name in args.cases] if args.cases else CASES

    passed = [case[0] for case in chosen if run_case(os.path.abspath(args.work), args.ref, case)]
    failed = [case[0] for case in chosen if case[0] not in passed]
    if failed:
        print(f"lockstep_enable: FAIL, {len(failed)} of {len(chosen)} cases did not fail as they should ({', '.join(failed)})")
        sys.exit(1)
    print(f"lockstep_enable: every one of {len(chosen)} cases failed the lockstep as it should")


if __name__ == "__main__":
    main()
