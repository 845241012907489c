#!/usr/bin/env python3
"""Control register without reset for the reset X self-test"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import gate_netlist  # noqa: E402
import scan_chains  # noqa: E402

# Tie high the reset of the register behind csr_ack. It holds its value until a request comes, so
# without a reset it stays unknown.
PORT = "csr_ack"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    # find the flop that drives the port, through buffers
    library = gate_netlist.read_liberty_cells(gate_netlist.CELL_LIBERTY)
    netlist = gate_netlist.Netlist(args.netlist, gate_netlist.kit_cells(), top="bpe")
    _, passes = scan_chains.cell_classes(netlist, library)
    net = netlist.find(PORT)
    while True:
        name, pin = netlist.drivers.get(net, ("", ""))
        if not name:
            sys.exit(f"reset_x_unreset: {PORT} is driven by no flop")
        cell, pins = netlist.instances[name]
        if cell not in passes:
            break
        net = pins[passes[cell][0]]
    if library.get(cell, {}).get("storage") != "ff" or "RESET_B" not in pins:
        sys.exit(f"reset_x_unreset: {PORT} comes from {name} ({cell}), not a flop with a reset")

    # the flop must hold its own value, or a missing reset would clear itself
    seen = set()
    pending = [pins["D"]]
    holds = False
    while pending and not holds:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver, _ = netlist.drivers.get(net, ("", ""))
        if driver == name:
            holds = True
        elif driver and library.get(netlist.instances[driver][0], {}).get("storage") is None:
            pending += [netlist.instances[driver][1][input_pin]
                        for input_pin in library[netlist.instances[driver][0]]["inputs"]
                        if input_pin in netlist.instances[driver][1]]
    if not holds:
        sys.exit(f"reset_x_unreset: {name} does not feed back to its own input")

    # tie its reset high in a copy of the text
    text = gate_netlist.tie_pin(open(args.netlist).read(), name, "RESET_B", 1)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"reset_x_unreset: RESET_B of {name}, the register behind {PORT}, tied high in {args.output}")


if __name__ == "__main__":
    main()
