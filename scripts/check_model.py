#!/usr/bin/env python3
"""Timing models against flat timing"""

import argparse
import os
import re
import subprocess
import sys
import time

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
TOLERANCE = 0.020
SESSION_TIMEOUT = 1800
SHOWN = 6


class CheckError(Exception):
    pass


def run_session(side, corner, log, **settings):
    env = dict(os.environ, SIDE=side, CORNER=corner, **settings)
    # The wrapper has no layout, so OpenSTA alone times it.
    tool = ["openroad"] if side == "flat" else ["sta", "-no_splash"]
    command = ["timeout", str(SESSION_TIMEOUT), *tool, "-no_init", "-exit", "-threads", "2", "scripts/check_model.tcl"]
    start = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT)
    text = open(log).read()
    for line in text.splitlines():
        if line.startswith("check_model: "):
            print(line, flush=True)
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-5:])
        raise CheckError(f"{side} session at {corner} stopped with status {result.returncode}, see {log}\n{tail}")
    # A warning here is a name that matched nothing or a parasitic that was not read, so it fails too.
    problem = re.search(r"^(Error|Warning|\[ERROR|\[WARNING).*$", text, re.M)
    if problem:
        raise CheckError(f"{side} session at {corner} reported: {problem.group(0)}, see {log}")
    print(f"check_model: {side} session at {corner} took {time.time() - start:.0f} s", flush=True)


def read_table(path):
    clocks = {}
    ports = {}
    for number, line in enumerate(open(path), 1):
        words = line.split() or [""]
        if words[0] == "clock" and len(words) == 6:
            clocks[words[1]] = {"mean": float(words[2]), "early": float(words[3]), "late": float(words[4]),
                                "pin": words[5]}
        elif words[0] == "port" and len(words) == 5:
            name, direction, setup, hold = words[1:]
            ports[name] = {"direction": direction, "setup": slack(setup), "hold": slack(hold)}
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ports:
        raise CheckError(f"{path} lists no ports")
    return clocks, ports


def slack(word):
    return word if word in ("none", "clock") else float(word)


def statements(text):
    """SDC statements, with continued lines joined."""
    return re.sub(r"\\\n\s*", " ", text).splitlines()


def write_wrapper(ports, path):
    """Verilog top that instantiates the model cell, with the block's ports grouped into buses."""
    buses = {}
    for name, port in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": port["direction"], "indices": []})
        if index is not None:
            entry["indices"].append(index)
    declarations = []
    connections = []
    for base, entry in sorted(buses.items()):
        width = f"[{max(entry['indices'])}:{min(entry['indices'])}] " if entry["indices"] else ""
        declarations.append(f"  {entry['direction']} {width}{base};")
        connections.append(f"    .{base}({base})")
    with open(path, "w") as out:
        out.write(f"module bpe_wrapper ({', '.join(sorted(buses))});\n")
        out.write("\n".join(declarations) + "\n\n")
        out.write("  bpe u_bpe (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def write_wrapper_sdc(flat_sdc, clocks, path):
    """The flat session's constraints with every port delay counted from the clock's ideal edge, and the
    constraints on inner pins left out.

    A reference pin adds its late arrival to a -max delay and its early arrival to a -min one. It delays
    the launch at an input and the capture at an output, so an output's delay is made that much smaller.
    """
    delay = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] (.*)"
                       r"-reference_pin \[get_pins \{[^}]*\}\] (.*)$")
    kept = []
    moved = 0
    dropped = []
    for statement in statements(open(flat_sdc).read()):
        if "-reference_pin" in statement:
            match = delay.match(statement)
            if not match or match.group(3) not in clocks:
                raise CheckError(f"{flat_sdc}: unparsed port delay: {statement}")
            direction, value, clock, options, rest = match.groups()
            limits = {"-max", "-min"} & set(options.split())
            if len(limits) != 1:
                raise CheckError(f"{flat_sdc}: port delay without exactly one of -min and -max: {statement}")
            arrival = clocks[clock]["late" if limits == {"-max"} else "early"]
            value = float(value) + (arrival if direction == "input" else -arrival)
            kept.append(f"set_{direction}_delay {value:.4f} -clock [get_clocks {{{clock}}}] {options}{rest}")
            moved += 1
        elif re.search(r"get_(pins|cells|nets)", statement):
            if not statement.startswith("set_case_analysis"):
                raise CheckError(f"{flat_sdc}: constraint on an inner object: {statement}")
            dropped.append(statement)
        elif statement.startswith("current_design") or re.search(r"\{(VDD|VSS)\}", statement):
            continue
        else:
            kept.append(statement)
    if moved == 0:
        raise CheckError(f"{flat_sdc} has no port delay with a reference pin")
    with open(path, "w") as out:
        out.write("\n".join(kept) + "\n")
    print(f"check_model: {moved} port delays moved to the reference arrival, "
          f"case settings on inner pins left to the model: {len(dropped)}", flush=True)


def compare(corner, flat, model):
    """Rows of (difference, port, check, flat slack, model slack), and a list of failures."""
    rows = []
    failures = []
    for name in sorted(set(flat) | set(model)):
        if name not in model or name not in flat:
            failures.append(f"{corner}: {name} is in the {'flat design' if name in flat else 'model'} only")
            continue
        for check in ("setup", "hold"):
            ours, theirs = flat[name][check], model[name][check]
            if ours == "clock" and theirs == "clock":
                continue
            if isinstance(ours, str) or isinstance(theirs, str):
                if ours != theirs:
                    failures.append(f"{corner}: {name} {check} slack is {ours} flat and {theirs} in the model")
                    rows.append((float("inf"), name, check, ours, theirs))
                continue
            difference = theirs - ours
            rows.append((difference, name, check, ours, theirs))
            if abs(difference) > TOLERANCE:
                failures.append(f"{corner}: {name} {check} differs by {difference * 1000:+.1f} ps")
    return rows, failures


def print_table(corner, rows, clocks):
    for clock, times in clocks.items():
        print(f"  {corner} {clock}: mean register arrival {times['mean']:.4f} ns, reference pin early "
              f"{times['early']:.4f}, late {times['late']:.4f}")
    for check in ("setup", "hold"):
        timed = [row for row in rows if row[2] == check and row[0] != float("inf")]
        if not timed:
            print(f"  {corner} {check}: no port timed on both")
            continue
        over = sum(abs(row[0]) > TOLERANCE for row in timed)
        print(f"  {corner} {check}: {len(timed)} ports timed on both, {over} beyond {TOLERANCE * 1000:.0f} ps")
        print(f"    {'port':<28} {'flat (ns)':>10} {'model (ns)':>11} {'model - flat (ps)':>18}")
        for difference, name, _, ours, theirs in sorted(timed, key=lambda row: -abs(row[0]))[:SHOWN]:
            print(f"    {name:<28} {ours:>10.4f} {theirs:>11.4f} {difference * 1000:>18.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/checks/model")
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=LIB",
                        help="a model in place of views/bpe_<corner>.lib")
    parser.add_argument("corners", nargs="*", default=list(CORNERS))
    arguments = parser.parse_args()

    build = os.environ.get("BUILD", "build/flow")
    odb = os.environ.get("ODB", f"{build}/6_final.odb")
    models = {corner: f"views/bpe_{name}.lib" for corner, name in CORNERS.items()}
    for setting in arguments.model:
        corner, _, path = setting.partition("=")
        if corner not in CORNERS or not path:
            parser.error(f"--model {setting}: give CORNER=LIB with a corner of {', '.join(CORNERS)}")
        models[corner] = path
    for corner in arguments.corners:
        if corner not in CORNERS:
            parser.error(f"unknown corner {corner}")
    os.makedirs(arguments.out, exist_ok=True)

    start = time.time()
    failures = []
    results = {}
    for corner in arguments.corners:
        base = os.path.join(arguments.out, corner)
        try:
            if not os.path.isfile(models[corner]):
                raise CheckError(f"{models[corner]} is missing")
            spef = f"{build}/6_final_{corner}.spef"
            for path in (odb, spef):
                if not os.path.isfile(path):
                    raise CheckError(f"{path} is missing")
            run_session("flat", corner, f"{base}_flat.log", ODB=odb, SPEF=spef,
                        TABLE=f"{base}_flat.txt", SDC_OUT=f"{base}_flat.sdc")
            clocks, flat = read_table(f"{base}_flat.txt")
            write_wrapper(flat, f"{base}_wrapper.v")
            write_wrapper_sdc(f"{base}_flat.sdc", clocks, f"{base}_wrapper.sdc")
            run_session("model", corner, f"{base}_model.log", MODEL=models[corner], WRAPPER=f"{base}_wrapper.v",
                        SDC_IN=f"{base}_wrapper.sdc", TABLE=f"{base}_model.txt")
            _, model = read_table(f"{base}_model.txt")
            rows, corner_failures = compare(corner, flat, model)
            results[corner] = (rows, clocks)
            failures += corner_failures
        except (CheckError, OSError) as error:
            failures.append(f"{corner}: {str(error).splitlines()[0]}")
            print(f"check_model: FAIL at {corner}, {error}", flush=True)

    # report
    with open(os.path.join(arguments.out, "failures.txt"), "w") as out:
        out.write("".join(f"{failure}\n" for failure in failures))
    print(f"check_model: slack through the model less flat slack, tolerance {TOLERANCE * 1000:.0f} ps")
    for corner, (rows, clocks) in results.items():
        print_table(corner, rows, clocks)
    for failure in failures[:SHOWN * 2]:
        print(f"  {failure}")
    if len(failures) > SHOWN * 2:
        print(f"  and {len(failures) - SHOWN * 2} more in {arguments.out}/failures.txt")
    minutes = (time.time() - start) / 60
    corners = ", ".join(arguments.corners)
    if failures:
        print(f"check_model: FAIL, {len(failures)} port checks differ or could not be compared at {corners} "
              f"({minutes:.1f} min)")
        return 1
    worst = max((abs(row[0]) for rows, _ in results.values() for row in rows), default=0.0)
    print(f"check_model: PASS, every port within {TOLERANCE * 1000:.0f} ps at {corners}, worst {worst * 1000:.1f} ps "
          f"({minutes:.1f} min)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
