#!/usr/bin/env python3
"""Picture dumps with renamed units, flattened names, no clock nets or no clock gates"""

import argparse
import json
import re

# Each mode breaks the dump in one way that a picture must refuse.
RENAMES = {
    "angle": (r"^u_datapath\.u_angle\.", "u_datapath.u_cordic."),
    "bist": (r"^u_bist\.", "u_selftest."),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=sorted(RENAMES) + ["flat", "unclocked", "ungated"])
    parser.add_argument("dump")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.dump) as handle:
        dump = json.load(handle)

    # rename one unit, or give every named cell an anonymous name
    for number, record in enumerate(dump["instances"]):
        if args.mode in RENAMES:
            pattern, replacement = RENAMES[args.mode]
            record[0] = re.sub(pattern, replacement, record[0].replace("\\", ""))
        elif args.mode == "flat" and not record[4]:
            record[0] = f"_{number:06d}_"

    # retype the clock nets as signals, as before the clock tree
    if args.mode == "unclocked":
        for net in dump["nets"]:
            if net["type"] == "CLOCK":
                net["type"] = "SIGNAL"

    # retype the clock gates as buffers, as in a netlist without gating
    if args.mode == "ungated":
        for record in dump["instances"]:
            if record[1].startswith("sg13g2_slgcp"):
                record[1] = "sg13g2_buf_1"

    with open(args.output, "w") as handle:
        json.dump(dump, handle)
    print(f"picture_renamed: wrote {args.output} ({args.mode})")


if __name__ == "__main__":
    main()
