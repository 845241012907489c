#!/usr/bin/env python3
"""SRAM input observability trace"""

import argparse
import itertools
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
import scan_chains  # noqa: E402

MACRO_PREFIX = "RM_IHPSG13_"
CLOCK_PINS = ("A_CLK", "A_BIST_CLK")
DATA_PINS = ("D", "SCD")
SHOWN_FLOPS = 3


class TraceError(Exception):
    pass


class Logic:
    """Combinational cells of a netlist with constants propagated from fixed ports."""

    def __init__(self, netlist, library, fixed):
        self.netlist = netlist
        self.library = library
        self.functions = {}
        for cell in {cell for cell, _ in netlist.instances.values()}:
            entry = library.get(cell)
            if entry and entry["storage"] is None:
                self.functions[cell] = {pin: gate_netlist.compile_function(text)
                                        for pin, text in entry["functions"].items()}
        self.values = {"1'b0": 0, "1'b1": 1}
        for port, value in fixed.items():
            self.values[netlist.find(port)] = value
        self._propagate()

    def combinational(self, name):
        return name and self.netlist.instances[name][0] in self.functions

    def _inputs(self, name):
        cell, pins = self.netlist.instances[name]
        return list(self.library[cell]["inputs"])

    def _evaluate(self, name, output, pin=None):
        """Output value with every unknown input free, or None if it can change.

        With pin given: whether that input can change the output.
        """
        cell, pins = self.netlist.instances[name]
        function = self.functions[cell][output]
        inputs = self._inputs(name)
        known = {}
        free = []
        for each in inputs:
            value = self.values.get(pins.get(each)) if each != pin else None
            if each == pin or value is None:
                free.append(each)
            else:
                known[each] = value
        if pin is not None:
            free.remove(pin)
        outcomes = set()
        for combination in itertools.product((0, 1), repeat=len(free)):
            values = dict(known, **dict(zip(free, combination)))
            if pin is None:
                outcomes.add(function(values))
            else:
                low = function(dict(values, **{pin: 0}))
                high = function(dict(values, **{pin: 1}))
                if low != high:
                    return True
            if len(outcomes) > 1:
                return None
        if pin is not None:
            return False
        return outcomes.pop() if outcomes else None

    def _propagate(self):
        pending = [name for name in self.netlist.instances if self.combinational(name)]
        while pending:
            name = pending.pop()
            cell, pins = self.netlist.instances[name]
            for output in self.functions[cell]:
                net = pins.get(output)
                if net is None or net in self.values:
                    continue
                value = self._evaluate(name, output)
                if value is not None:
                    self.values[net] = value
                    pending += [load for load, _ in self.netlist.loads.get(net, []) if self.combinational(load)]

    def sensitized(self, name, pin, output):
        return self._evaluate(name, output, pin)

    def cone(self, net, blocking):
        """Flops whose D or SCD pin a net reaches, and the cells that stop it.

        With blocking, a cell input counts only where the constants let it change the output.
        """
        flops = set()
        blocked = set()
        seen = {net}
        pending = [net]
        while pending:
            net = pending.pop()
            for name, pin in self.netlist.loads.get(net, []):
                if not name:
                    continue
                cell, pins = self.netlist.instances[name]
                entry = self.library.get(cell)
                if entry and entry["storage"] == "ff":
                    if pin in DATA_PINS:
                        flops.add(name)
                    continue
                if cell not in self.functions:
                    continue
                for output, out_net in ((o, pins.get(o)) for o in self.functions[cell]):
                    if out_net is None or out_net in seen:
                        continue
                    if blocking and not self.sensitized(name, pin, output):
                        blocked.add(name)
                        continue
                    seen.add(out_net)
                    pending.append(out_net)
        return flops, blocked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true",
                        help="cut one fold connection in a copy of the netlist and expect the trace to fail")
    parser.add_argument("netlist")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.netlist)
    failures = run(args.netlist)
    if failures:
        print(f"FAIL: SRAM input trace on {args.netlist}")
        return 1
    print(f"PASS: SRAM input trace on {args.netlist}")
    return 0


def run(path):
    try:
        return check(path)
    except (gate_netlist.NetlistError, TraceError, OSError) as error:
        print(f"check_sram_observe: {error}")
        return [str(error)]


def selftest(path):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    work = os.path.join(root, "build", "checks", "sram_observe")
    os.makedirs(work, exist_ok=True)
    broken = os.path.join(work, "selftest_cut.v")
    print("check_sram_observe: self-test, one fold connection cut")
    status = subprocess.run([sys.executable, os.path.join(root, "tests", "cases", "sram_observe_cut.py"),
                             path, broken]).returncode
    if status:
        print("FAIL: self-test could not write the netlist with the cut")
        return 1
    failures = run(broken)
    if not failures:
        print("FAIL: self-test, the trace passed a netlist with a fold connection cut")
        return 1
    if not any("A_DIN[5]" in line and "reaches no capture flop" in line for line in failures):
        print("FAIL: self-test, the trace failed, but not on the cut input")
        return 1
    print("check_sram_observe: self-test, the cut netlist failed as it should")
    print("PASS: SRAM input trace self-test")
    return 0


def check(path):
    print(f"check_sram_observe: reading {path}")
    library = gate_netlist.read_liberty_cells(gate_netlist.CELL_LIBERTY)
    netlist = gate_netlist.Netlist(path, gate_netlist.kit_cells(), top="bpe")
    if "test_mode" not in netlist.ports:
        raise TraceError("the netlist has no test_mode port")
    macros = sorted(name for name, (cell, _) in netlist.instances.items() if cell.startswith(MACRO_PREFIX))
    if not macros:
        raise TraceError("the netlist holds no SRAM macro")
    unknown = sorted({cell for cell, _ in netlist.instances.values()
                      if not cell.startswith(MACRO_PREFIX) and cell not in library})
    if unknown:
        raise TraceError(f"cells missing from the kit's Liberty: {', '.join(unknown)}")
    print(f"check_sram_observe: {len(netlist.instances)} instances, {len(macros)} SRAM macros")

    # constants with test_mode free (tie cells) and with test_mode held at 1
    tied = Logic(netlist, library, {})
    test = Logic(netlist, library, {"test_mode": 1})
    print(f"check_sram_observe: {len(tied.values) - 2} nets constant from tie cells, "
          f"{len(test.values) - 2} with test_mode = 1")

    cones = {}
    _, passes = scan_chains.cell_classes(netlist, library)

    def cone(nets, blocking):
        flops, blocked = set(), set()
        for net in nets:
            key = (net, blocking)
            if key not in cones:
                cones[key] = test.cone(net, blocking)
            flops |= cones[key][0]
            blocked |= cones[key][1]
        return flops, blocked

    # Walk back from a macro pin through buffers and inverters, since repair and hold buffers sit
    # between the fold's tap and the pin. The nets on that walk are traced together.
    def stem(net):
        nets = [net]
        while True:
            driver = netlist.drivers.get(nets[-1])
            if not driver or not driver[0] or netlist.instances[driver[0]][0] not in passes:
                return nets
            cell, pins = netlist.instances[driver[0]]
            nets.append(pins[passes[cell][0]])

    failures = []
    totals = {"observed": 0, "tied": 0}

    def fail(line):
        print(line)
        failures.append(f"{macro} {line.strip()}")

    for macro in macros:
        cell, pins = netlist.instances[macro]
        ports = netlist.cells[cell]

        # the macro's capture register: flops that its read data reaches
        observers = set()
        for pin, net in pins.items():
            if ports[pin.split("[")[0]][0] == "output":
                observers |= cone([net], False)[0]
        inputs = [pin for pin in pins if ports[pin.split("[")[0]][0] == "input" and pin not in CLOCK_PINS]
        declared = sum(width for name, (direction, width, _, _) in ports.items()
                       if direction == "input" and name not in CLOCK_PINS)
        print(f"{macro} ({cell}): {len(inputs)} of {declared} inputs connected, "
              f"{len(observers)} capture flops")
        if len(inputs) != declared:
            fail(f"  {declared - len(inputs)} inputs are unconnected: FAIL")
        if not observers:
            fail("  the read data reaches no flop, so there is no capture register: FAIL")
            continue

        ties = {}
        for pin in inputs:
            net = pins[pin]
            if net in tied.values:
                bus = pin.split("[")[0]
                ties.setdefault((bus, tied.values[net]), []).append(pin)
                totals["tied"] += 1
                continue
            if net in test.values:
                fail(f"  {pin:16} held at {test.values[net]} by test_mode: FAIL")
                continue
            nets = stem(net)
            buffers = ""
            if len(nets) > 1:
                buffers = f" ({len(nets) - 1} buffer{'s' if len(nets) > 2 else ''})"
            reached = sorted(cone(nets, True)[0] & observers)
            if reached:
                shown = ", ".join(reached[:SHOWN_FLOPS])
                more = f" and {len(reached) - SHOWN_FLOPS} more" if len(reached) > SHOWN_FLOPS else ""
                print(f"  {pin:16} -> {shown}{more}{buffers}")
                totals["observed"] += 1
                continue
            if cone(nets, False)[0] & observers:
                blockers = sorted(cone(nets, True)[1])
                fail(f"  {pin:16} reaches the capture flops only through cells that test_mode blocks "
                      f"({', '.join(blockers[:SHOWN_FLOPS])}): FAIL")
            else:
                fail(f"  {pin:16} reaches no capture flop of this macro{buffers}: FAIL")

        for (bus, value), tied_pins in sorted(ties.items()):
            print(f"  {bus:16} {len(tied_pins)} of {ports[bus][1]} bits tied to {value}, by tie cells")

    print(f"check_sram_observe: {totals['observed']} macro inputs observed, {totals['tied']} tied, "
          f"{len(failures)} failures")
    return failures


if __name__ == "__main__":
    sys.exit(main())
