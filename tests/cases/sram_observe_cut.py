#!/usr/bin/env python3
"""Cut fold connection for the SRAM input trace self-test"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import gate_netlist  # noqa: E402
import check_sram_observe  # noqa: E402
import scan_chains  # noqa: E402

# Cut the fold tap of one data input of the first macro: the one load of its net, other than the
# macro's own buffers, that leads to the macro's capture register.
PIN = "A_DIN[5]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    # find the tap
    library = gate_netlist.read_liberty_cells(gate_netlist.CELL_LIBERTY)
    netlist = gate_netlist.Netlist(args.netlist, gate_netlist.kit_cells(), top="bpe")
    logic = check_sram_observe.Logic(netlist, library, {"test_mode": 1})
    _, passes = scan_chains.cell_classes(netlist, library)
    macro = min(name for name, (cell, _) in netlist.instances.items()
                if cell.startswith(check_sram_observe.MACRO_PREFIX))
    cell, pins = netlist.instances[macro]
    observers = set()
    for pin, net in pins.items():
        if pin.startswith("A_DOUT"):
            observers |= logic.cone(net, False)[0]
    nets = [pins[PIN]]
    while True:
        name, _ = netlist.drivers[nets[-1]]
        if not name or netlist.instances[name][0] not in passes:
            break
        nets.append(netlist.instances[name][1][passes[netlist.instances[name][0]][0]])
    taps = []
    for net in nets:
        for name, pin in netlist.loads.get(net, []):
            if not name or name == macro or netlist.instances[name][0] in passes:
                continue
            output = next(iter(logic.functions.get(netlist.instances[name][0], {})), None)
            if output and logic.cone(netlist.instances[name][1][output], False)[0] & observers:
                taps.append((name, pin))
    if len(taps) != 1:
        sys.exit(f"sram_observe_cut: {macro}/{PIN} has {len(taps)} fold taps, expected one")

    # tie the tap low in a copy of the text
    name, pin = taps[0]
    text = gate_netlist.tie_pin(open(args.netlist).read(), name, pin, 0)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"sram_observe_cut: {name}/{pin}, the fold tap of {macro}/{PIN}, tied low in {args.output}")


if __name__ == "__main__":
    main()
