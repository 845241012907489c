#!/usr/bin/env python3
"""Timing model with one wrong arc for the model check"""

import argparse
import re
import sys

# Scale the clock-to-output delay of the LLR valid flag by a quarter, about 0.6 ns at the slow corner.
PIN = "m_axis_llr_tvalid"
SCALE = 1.25


def pin_block(text, pin):
    """Start and end of the pin's group in the Liberty text."""
    match = re.search(r'\bpin\("%s"\)\s*\{' % re.escape(pin), text)
    if not match:
        return None
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return match.start(), index + 1
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--pin", default=PIN)
    parser.add_argument("--scale", type=float, default=SCALE)
    args = parser.parse_args()

    text = open(args.model).read()
    block = pin_block(text, args.pin)
    if block is None:
        sys.exit(f"model_wrong_arc: no pin {args.pin} in {args.model}")
    start, end = block

    # scale the delay tables of the pin, not its slews
    count = 0

    def scale(match):
        nonlocal count
        values = [float(value) for value in match.group(2).split(",")]
        count += len(values)
        return match.group(1) + ",".join(f"{value * args.scale:.5f}" for value in values) + '")'

    table = re.compile(r'(cell_(?:rise|fall)\([^)]*\)\s*\{[^}]*?values\(")([^"]*)"\)')
    scaled = table.sub(scale, text[start:end])
    if count == 0:
        sys.exit(f"model_wrong_arc: pin {args.pin} has no delay table in {args.model}")
    with open(args.output, "w") as out:
        out.write(text[:start] + scaled + text[end:])
    print(f"model_wrong_arc: {count} delay values of {args.pin} times {args.scale} in {args.output}")


if __name__ == "__main__":
    main()
