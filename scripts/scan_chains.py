#!/usr/bin/env python3
"""Scan chain tracer and shift testbench writer"""

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

CLOCK_PORTS = ("clk", "csr_clk")


class ChainError(Exception):
    pass


def cell_classes(netlist, library):
    """Flops, and single-input cells that pass a bit straight or inverted."""
    flops = set()
    passes = {}
    for cell in {cell for cell, _ in netlist.instances.values()}:
        entry = library.get(cell)
        if entry is None:
            continue
        if entry["storage"] == "ff":
            flops.add(cell)
        elif entry["storage"] is None and len(entry["inputs"]) == 1 and len(entry["functions"]) == 1:
            (pin_in,) = entry["inputs"]
            (pin_out, text), = entry["functions"].items()
            function = gate_netlist.compile_function(text)
            values = (function({pin_in: 0}), function({pin_in: 1}))
            if values in ((0, 1), (1, 0)):
                passes[cell] = (pin_in, pin_out, values == (1, 0))
    return flops, passes


def forward(netlist, passes, net, inverted):
    """Loads reached from a net through buffers and inverters."""
    reached = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.instances[name][0] if name else None
            if cell in passes and pin == passes[cell][0]:
                out = netlist.instances[name][1].get(passes[cell][1])
                if out is not None:
                    pending.append((out, inverted ^ passes[cell][2]))
            else:
                reached.append((name, pin, inverted))
    return reached


def clock_root(netlist, passes, net):
    """The clock port behind a clock pin, through buffers, inverters and clock gates."""
    for _ in range(200):
        if net in gate_netlist.CONSTANTS:
            return None
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        if not name:
            return pin
        cell, pins = netlist.instances[name]
        if cell in passes:
            net = pins[passes[cell][0]]
        elif "CLK" in pins and pin == "GCLK":
            net = pins["CLK"]
        else:
            return None
    return None


def trace(netlist, library):
    flops, passes = cell_classes(netlist, library)
    for port in ("scan_in", "scan_out"):
        if port not in netlist.ports:
            raise ChainError(f"the netlist has no {port} port")
        direction, msb, lsb = netlist.ports[port]
        if lsb not in (0, None) or (msb or 0) < 0:
            raise ChainError(f"{port} is declared [{msb}:{lsb}]; the stimulus expects [N:0]")
    scan_in = netlist.port_bits("scan_in")
    scan_out = netlist.port_bits("scan_out")
    if len(scan_in) != len(scan_out):
        raise ChainError(f"{len(scan_in)} scan inputs but {len(scan_out)} scan outputs")
    out_index = {bit: index for index, bit in enumerate(reversed(scan_out))}
    chains = []
    on_chain = {}
    for index, port in enumerate(reversed(scan_in)):
        net = netlist.find(port)
        inverted = False
        members = []
        while True:
            targets = [(name, pin, inv) for name, pin, inv in forward(netlist, passes, net, inverted)
                       if (name and netlist.instances[name][0] in flops and pin == "SCD")
                       or (not name and pin in out_index)]
            where = f"after {members[-1][0]}" if members else f"from scan_in[{index}]"
            if not targets:
                raise ChainError(f"chain {index}: {where} reaches no scan flop and no scan output")
            if len(targets) > 1:
                shown = ", ".join(f"{n or 'port'}/{p}" for n, p, _ in targets[:4])
                raise ChainError(f"chain {index}: {where} branches to {len(targets)} scan inputs ({shown})")
            name, pin, inverted = targets[0]
            if not name:
                reached = out_index[pin]
                if reached != index:
                    raise ChainError(f"chain {index}: {where} ends at scan_out[{reached}]")
                break
            if name in on_chain:
                raise ChainError(f"chain {index}: {name} is already on chain {on_chain[name]}")
            on_chain[name] = index
            members.append((name, inverted))
            pins = netlist.instances[name][1]
            if "Q" in pins:
                net = pins["Q"]
            elif "Q_N" in pins:
                net = pins["Q_N"]
                inverted = not inverted
            else:
                raise ChainError(f"chain {index}: {name} has no output on the chain")
        if not members:
            raise ChainError(f"chain {index}: scan_in[{index}] goes straight to scan_out[{index}]")
        roots = {}
        for name, _ in members:
            root = clock_root(netlist, passes, netlist.instances[name][1].get("CLK"))
            roots.setdefault(root, []).append(name)
        if len(roots) != 1:
            shown = ", ".join(f"{len(v)} on {k}" for k, v in roots.items())
            raise ChainError(f"chain {index}: flops on more than one clock ({shown})")
        (root,) = roots
        if root not in CLOCK_PORTS:
            raise ChainError(f"chain {index}: {members[0][0]} is clocked from no clock port")
        chains.append({"index": index, "clock": root, "members": members, "inverted": inverted})
    off_chain = sorted(name for name, (cell, _) in netlist.instances.items()
                       if cell in flops and name not in on_chain)
    return chains, off_chain, flops


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def write_simulation(netlist, chains, flops, work, cycles_extra=16, seed=1):
    """Netlist copy with delayed flop outputs, stimulus files and the testbench."""
    try:
        gate_netlist.write_delayed_copy(netlist, flops, work)
    except gate_netlist.NetlistError as error:
        raise ChainError(str(error))

    # stimulus: two passes of the longest chain on each clock, random bits after a 0011 prelude
    rng = random.Random(seed)
    width = len(netlist.port_bits("scan_in"))
    groups = []
    for clock in CLOCK_PORTS:
        members = [chain for chain in chains if chain["clock"] == clock]
        if not members:
            continue
        longest = max(len(chain["members"]) for chain in members)
        cycles = 2 * longest + cycles_extra
        streams = {}
        for chain in members:
            bits = [(k >> 1) & 1 for k in range(len(chain["members"]))]
            bits += [rng.randint(0, 1) for _ in range(cycles - len(bits))]
            streams[chain["index"]] = bits
        with open(os.path.join(work, f"stimulus_{clock}.mem"), "w") as handle:
            for cycle in range(cycles):
                word = ["0"] * width
                for index, bits in streams.items():
                    word[width - 1 - index] = str(bits[cycle])
                handle.write("".join(word) + "\n")
        groups.append({"clock": clock, "cycles": cycles, "streams": streams})

    # testbench
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port, (direction, msb, lsb) in netlist.ports.items():
        size = f"[{msb}:{lsb}] " if msb is not None else ""
        if direction == "input":
            lines.append(f"  reg {size}{escape(port)};")
        else:
            lines.append(f"  wire {size}{escape(port)};")
        connections.append(f"    .{escape(port)}({escape(port)})")
    lines += ["", "  bpe dut (", ",\n".join(connections), "  );", ""]
    for group in groups:
        lines.append(f"  reg [{width - 1}:0] stimulus_{group['clock']} [0:{group['cycles'] - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer log;")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    // hold every input at a known value, with shift mode on and both resets off")
    for port, (direction, msb, lsb) in netlist.ports.items():
        if direction == "input":
            lines.append(f"    {escape(port)} = '0;")
    lines += ["    test_mode = 1'b1;", "    scan_en = 1'b1;", "    rst_n = 1'b1;", "    csr_rst_n = 1'b1;",
              f"    log = $fopen(\"{os.path.join(work, 'scan_out.log')}\", \"w\");", "    #40;"]
    for group in groups:
        clock = group["clock"]
        lines += [
            f"    $display(\"scan_shift_tb: shifting {group['cycles']} cycles on {clock}\");",
            f"    $readmemb(\"{os.path.join(work, f'stimulus_{clock}.mem')}\", stimulus_{clock});",
            f"    for (cycle = 0; cycle < {group['cycles']}; cycle = cycle + 1) begin",
            f"      scan_in = stimulus_{clock}[cycle];",
            f"      #20 {clock} = 1'b1;",
            "      #10 $fwrite(log, \"%s %0d %b\\n\", \"" + clock + "\", cycle, scan_out);",
            f"      #10 {clock} = 1'b0;",
            "    end",
        ]
    lines += ["    $fwrite(log, \"end\\n\");", "    $fclose(log);", "    $finish;", "  end", "", "endmodule", ""]
    with open(os.path.join(work, "scan_shift_tb.v"), "w") as handle:
        handle.write("\n".join(lines))
    return groups


def compare(chains, groups, work):
    """Check that each scan output repeats its scan input exactly the chain's length later."""
    path = os.path.join(work, "scan_out.log")
    if not os.path.exists(path):
        raise ChainError("the simulation wrote no scan output log")
    observed = {}
    finished = False
    for line in open(path):
        fields = line.split()
        if fields == ["end"]:
            finished = True
            continue
        if len(fields) != 3 or fields[0] not in CLOCK_PORTS:
            raise ChainError(f"cannot read scan output log line {line.strip()!r}")
        observed.setdefault(fields[0], []).append(fields[2])
    if not finished:
        raise ChainError("the scan output log stops before the end of the shift")
    failures = 0
    for chain in chains:
        group = next(g for g in groups if g["clock"] == chain["clock"])
        words = observed.get(chain["clock"], [])
        if len(words) != group["cycles"]:
            raise ChainError(f"{chain['clock']}: {len(words)} cycles logged, {group['cycles']} shifted")
        stream = [word[len(word) - 1 - chain["index"]] for word in words]
        bits = group["streams"][chain["index"]]
        length = len(chain["members"])
        flip = int(chain["inverted"])

        def mismatches(lag):
            return [cycle for cycle in range(lag - 1, len(bits))
                    if stream[cycle] != str(bits[cycle - lag + 1] ^ flip)]

        wrong = mismatches(length)
        checked = len(bits) - length + 1
        if not wrong:
            print(f"  chain {chain['index']}: {length} flops on {chain['clock']}, "
                  f"{checked} bits out after exactly {length} clocks: pass")
            continue
        failures += 1
        actual = [lag for lag in range(1, len(bits) // 2 + 1) if not mismatches(lag)]
        found = f"the output matches a chain of {actual[0]}" if actual else "no chain length matches the output"
        first = wrong[0]
        print(f"  chain {chain['index']}: {length} flops on {chain['clock']}, {len(wrong)} of {checked} bits "
              f"wrong, first at clock {first + 1} (got {stream[first]}); {found}: FAIL")

    # a chain must hold while only the other clock runs
    moved = failures
    for group in groups:
        words = observed.get(group["clock"], [])
        for chain in chains:
            if chain["clock"] == group["clock"]:
                continue
            values = {word[len(word) - 1 - chain["index"]] for word in words}
            if len(values) > 1:
                failures += 1
                print(f"  chain {chain['index']}: scan_out[{chain['index']}] changes while only "
                      f"{group['clock']} runs: FAIL")
    if failures == moved and len(groups) > 1:
        print("  every chain held while only the other clock ran: pass")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("trace", "compare"))
    parser.add_argument("netlist")
    parser.add_argument("work")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    try:
        if args.step == "compare":
            saved = json.load(open(os.path.join(args.work, "chains.json")))
            groups = [dict(group, streams={int(k): v for k, v in group["streams"].items()})
                      for group in saved["groups"]]
            failures = compare(saved["chains"], groups, args.work)
            return 1 if failures else 0
        library = gate_netlist.read_liberty_cells(gate_netlist.CELL_LIBERTY)
        netlist = gate_netlist.Netlist(args.netlist, gate_netlist.kit_cells(), top="bpe")
        chains, off_chain, flops = trace(netlist, library)
        total = sum(len(chain["members"]) for chain in chains)
        if args.step == "trace":
            print(f"scan_chains: {len(chains)} chains, {total} scan flops")
            for chain in chains:
                print(f"  chain {chain['index']}: {len(chain['members'])} flops on {chain['clock']}"
                      + (", inverted" if chain["inverted"] else ""))
            if off_chain:
                shown = ", ".join(off_chain[:5])
                print(f"scan_chains: {len(off_chain)} flops are on no chain, such as {shown}")
                return 1
            groups = write_simulation(netlist, chains, flops, args.work)
            for group in groups:
                print(f"scan_chains: {group['cycles']} shift cycles on {group['clock']}")
            with open(os.path.join(args.work, "chains.json"), "w") as handle:
                json.dump({"chains": chains, "groups": groups}, handle)
            return 0
        return 0
    except (gate_netlist.NetlistError, ChainError, OSError, ValueError, KeyError) as error:
        print(f"scan_chains: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
