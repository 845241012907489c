#!/usr/bin/env python3
"""Add the corrections that scripts/views_model.tcl found to the check arcs of a timing model.

Every setup and hold value of the model must have exactly one correction, and every correction must
meet one value; anything else stops the views."""

import argparse
import re
import sys

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall"}


class ModelError(Exception):
    pass


def read_corrections(path):
    corrections = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 13 or [words[5], words[7], words[9], words[11]] != ["data", "latency", "bound", "endpoint"]:
            raise ModelError(f"{path}:{number}: unparsed line: {line.strip()}")
        port, edge, check, clock, amount = words[:5]
        key = (port, edge, check, clock)
        if key in corrections:
            raise ModelError(f"{path}:{number}: a second correction for {' '.join(key)}")
        corrections[key] = float(amount)
    if not corrections:
        raise ModelError(f"{path} holds no correction")
    return corrections


def correct(text, corrections):
    """The model with each check value moved by its correction, and the number of values moved."""
    used = set()
    out = []
    pin = related = check = edge = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{$', stripped)
        if match:
            pin, related, check, edge = match.group(1), None, None, None
        elif stripped == "timing() {":
            related, check, edge = None, None, None
        elif stripped.startswith("related_pin"):
            related = re.fullmatch(r'related_pin\s*:\s*"(\w+)";', stripped).group(1)
        elif stripped.startswith("timing_type"):
            kind = re.fullmatch(r"timing_type\s*:\s*(\w+);", stripped).group(1)
            if kind.endswith(("_rising", "_falling")) and kind not in CHECKS:
                raise ModelError(f"line {number}: check type {kind} has no correction rule")
            check = CHECKS.get(kind)
        elif re.match(r"(rise|fall)_constraint\(", stripped):
            name = stripped.split("(")[0]
            if not stripped.startswith(f"{name}(scalar)"):
                raise ModelError(f"line {number}: a check table that is not scalar: {stripped}")
            edge = EDGES[name]
        elif stripped.startswith("values(") and edge is not None:
            if check is None or related is None or pin is None:
                raise ModelError(f"line {number}: a constraint value outside a setup or hold arc")
            key = (pin, edge, check, related)
            if key not in corrections:
                raise ModelError(f"line {number}: no correction for {' '.join(key)}")
            value = float(re.fullmatch(r'values\("([-0-9.eE+]+)"\);', stripped).group(1))
            indent = line[:len(line) - len(line.lstrip())]
            line = f'{indent}values("{value + corrections[key]:.5f}");'
            used.add(key)
            edge = None
        out.append(line)
    unused = sorted(set(corrections) - used)
    if unused:
        raise ModelError(f"{len(unused)} corrections meet no arc of the model, first {' '.join(unused[0])}")
    return "\n".join(out) + "\n", len(used)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="the model as write_timing_model wrote it")
    parser.add_argument("corrections", help="the table of scripts/views_model.tcl")
    parser.add_argument("out")
    arguments = parser.parse_args()
    try:
        corrections = read_corrections(arguments.corrections)
        text, moved = correct(open(arguments.raw).read(), corrections)
    except (ModelError, OSError, AttributeError) as error:
        print(f"model_derates: FAIL, {error}")
        return 1
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"model_derates: {moved} check values corrected, {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
