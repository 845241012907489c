#!/usr/bin/env python3
"""Broken scan chains for the scan shift self-test"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import gate_netlist  # noqa: E402
import scan_chains  # noqa: E402

# Tie low one pin of the middle flop of chain 3: its scan enable, so that it loads its functional
# input while the chain shifts, or its scan input, which cuts the chain.
CHAIN = 3
PINS = {"enable": "SCE", "cut": "SCD"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=sorted(PINS))
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    # find the middle flop of the chain
    library = gate_netlist.read_liberty_cells(gate_netlist.CELL_LIBERTY)
    netlist = gate_netlist.Netlist(args.netlist, gate_netlist.kit_cells(), top="bpe")
    chains, _, _ = scan_chains.trace(netlist, library)
    members = chains[CHAIN]["members"]
    name = members[len(members) // 2][0]

    # tie its pin low in a copy of the text
    pin = PINS[args.mode]
    text = gate_netlist.tie_pin(open(args.netlist).read(), name, pin, 0)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"scan_shift_broken: {pin} of {name} (flop {len(members) // 2 + 1} of {len(members)} "
          f"on chain {CHAIN}) tied low in {args.output}")


if __name__ == "__main__":
    main()
