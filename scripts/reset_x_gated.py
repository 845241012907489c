#!/usr/bin/env python3
"""Gated flip-flops without a reset, against the list of those written before their first read"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402


def fail(message):
    print(f"reset_x_gated: FAIL, {message}")
    sys.exit(1)


def read_list(path):
    families = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        if not re.fullmatch(r"[A-Za-z_][\w.\[\]]*", line):
            fail(f"{path}:{number}: cannot read '{line}'")
        families[line] = 0
    if not families:
        fail(f"{path} names no register")
    return families


def clock_source(netlist, net):
    """The clock gate above a net, through buffers, or None"""
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "":
            return None
        cell = netlist.instances[driver[0]][0]
        if cell.startswith("sg13g2_slgcp"):
            return driver[0]
        if not re.match(r"sg13g2_(buf|dlygate)", cell):
            return None
        net = netlist.instances[driver[0]][1]["A"]
    fail(f"the clock of net {net} runs through more than 64 buffers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("register_list")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.netlist):
        fail(f"{arguments.netlist} is missing")
    families = read_list(arguments.register_list)
    netlist = gate_netlist.Netlist(arguments.netlist, gate_netlist.kit_cells())
    ties = {net for net, (name, pin) in netlist.drivers.items()
            if name and netlist.instances[name][0].startswith("sg13g2_tiehi")}

    # every flip-flop on a gated clock whose reset pin is held inactive
    flops = gated = 0
    unlisted = {}
    for name, (cell, pins) in netlist.instances.items():
        if not re.match(r"sg13g2_s?dfrbp", cell):
            continue
        flops += 1
        if clock_source(netlist, pins["CLK"]) is None:
            continue
        gated += 1
        if pins["RESET_B"] not in ties and pins["RESET_B"] != "1'b1":
            continue
        family = re.sub(r"\[\d+\]", "", name.split("$_")[0])
        if family in families:
            families[family] += 1
        else:
            unlisted[family] = unlisted.get(family, 0) + 1
    print(f"reset_x_gated: {flops} flip-flops, {gated} on a clock gate, "
          f"{sum(families.values()) + sum(unlisted.values())} of those without a reset")
    for family, count in sorted(families.items()):
        print(f"reset_x_gated:   {family}: {count} bits, written before the first read")
    if flops == 0 or gated == 0:
        fail(f"{arguments.netlist} has no flip-flop on a clock gate")
    stale = [family for family, count in families.items() if count == 0]
    if unlisted:
        fail("gated flip-flops without a reset that the list does not name: "
             + ", ".join(f"{family} ({count})" for family, count in sorted(unlisted.items())))
    if stale:
        fail(f"the list names registers that are not gated flip-flops without a reset: {', '.join(stale)}")
    print(f"reset_x_gated: PASS, every gated flip-flop without a reset is named in {arguments.register_list}")


if __name__ == "__main__":
    main()
