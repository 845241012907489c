#!/usr/bin/env python3
# Equivalence proof of the ECO netlist against the patched synthesis

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (CONST0, CONST1, CONSTX, EcoError, Simulator, base_name, cell_kind,
                         default_liberty_paths, library_direction, load_library, pair_registers, read_verilog,
                         registers, sinks)

SCAN_PORTS = ("scan_en",)
UNCHECKED_OUTPUTS = ("scan_out",)


def cut(netlist, library, aliases, side, module, skip_clock=()):
    """Write the netlist as logic only: state outputs become inputs, state inputs outputs."""
    names = {}
    lines = []
    inputs = {}
    outputs = {}
    free = []

    def wire(net):
        if net in (CONST0, CONST1):
            return "1'b1" if net == CONST1 else "1'b0"
        if net is None or net == CONSTX or (net not in netlist.drivers and net not in netlist.ports):
            if net is not None and net in names:
                return names[net]
            name = f"free_{side}_{len(free)}"
            free.append(name)
            if net is not None:
                names[net] = name
            return name
        if net not in names:
            names[net] = f"{side}_n{len(names)}"
        return names[net]

    cells = 0
    for name, (master, pins) in sorted(netlist.instances.items()):
        kind = cell_kind(master)
        if kind == "passive":
            continue
        if kind == "state":
            register = base_name(name)
            register = aliases.get(register, register)
            scan = master.startswith("sg13g2_sdf")
            for pin, net in sorted(pins.items()):
                direction = library_direction(library, master, pin)
                port = f"{register}/{pin}"
                if direction == "output":
                    if net is not None:
                        inputs[port] = wire(net)
                    continue
                if scan and pin in ("SCD", "SCE"):
                    continue
                if pin == "CLK" and register in skip_clock:
                    continue
                if scan and pin == "D":
                    selected = f"{side}_scan_d{cells}"
                    lines.append(f"  wire {selected};")
                    lines.append(f"  sg13g2_mux2_1 {side}_scan_mux{cells} (.A0({wire(net)}), .A1({wire(pins.get('SCD'))}), "
                                 f".S({wire(pins.get('SCE'))}), .X({selected}));")
                    outputs[port] = selected
                    cells += 1
                else:
                    outputs[port] = wire(net)
            for pin in ("RESET_B", "CLK", "D") if master.startswith(("sg13g2_dfr", "sg13g2_sdf")) else ():
                if pin not in pins and not (pin == "CLK" and register in skip_clock):
                    outputs[f"{register}/{pin}"] = wire(None)
            continue
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items())
                                if net is not None or library_direction(library, master, pin) == "input")
        if master.startswith("$buf"):
            lines.append(f"  assign {wire(pins['X'])} = {wire(pins['A'])};")
        else:
            lines.append(f"  {master} {side}_c{cells} ({connections});")
        cells += 1
    for port, direction in sorted(netlist.ports.items()):
        if direction == "input":
            if port.split("[")[0] in SCAN_PORTS:
                lines.append(f"  assign {wire(port)} = 1'b0;")
            else:
                inputs[f"port/{port}"] = wire(port)
        elif port.split("[")[0] not in UNCHECKED_OUTPUTS:
            outputs[f"port/{port}"] = wire(port)
    return {"module": module, "lines": lines, "inputs": inputs, "outputs": outputs, "free": free,
            "wires": sorted(set(names.values()) - set(free))}


def write_module(path, design, all_inputs, all_outputs):
    def port_name(index, kind):
        return f"{kind}{index}"

    with open(path, "w") as stream:
        ports = [port_name(index, "i") for index in range(len(all_inputs))]
        ports += [port_name(index, "o") for index in range(len(all_outputs))]
        stream.write(f"module {design['module']} ({', '.join(ports)});\n")
        for index, key in enumerate(all_inputs):
            stream.write(f"  input {port_name(index, 'i')};\n")
        for index, key in enumerate(all_outputs):
            stream.write(f"  output {port_name(index, 'o')};\n")
        for name in design["wires"]:
            stream.write(f"  wire {name};\n")
        for name in design["free"]:
            stream.write(f"  wire {name};\n")
        for index, key in enumerate(all_inputs):
            if key in design["inputs"]:
                stream.write(f"  assign {design['inputs'][key]} = {port_name(index, 'i')};\n")
            elif key.startswith("free/"):
                if key[5:] in design["free"]:
                    stream.write(f"  assign {key[5:]} = {port_name(index, 'i')};\n")
        for index, key in enumerate(all_outputs):
            stream.write(f"  assign {port_name(index, 'o')} = {design['outputs'][key]};\n")
        stream.write("\n".join(design["lines"]))
        stream.write("\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Prove the ECO netlist against the patched synthesis netlist.")
    parser.add_argument("--gold", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--gate", required=True, help="Verilog of the patched database")
    parser.add_argument("--work", required=True, help="folder for the cut netlists and the Yosys log")
    parser.add_argument("--only", nargs="*", default=None, help="compare only these elements")
    arguments = parser.parse_args()

    start = time.time()
    os.makedirs(arguments.work, exist_ok=True)
    gold = read_verilog(arguments.gold)
    gate = read_verilog(arguments.gate)
    masters = {master for master, _ in gold.instances.values()} | {master for master, _ in gate.instances.values()}
    liberty = default_liberty_paths(masters)
    library = load_library(liberty)
    gold.index(library)
    gate.index(library)
    aliases = pair_registers(gate, gold, library)
    gold_registers = registers(gold, aliases)
    gate_registers = registers(gate)
    missing = sorted(set(gold_registers) ^ set(gate_registers))
    if missing:
        print(f"eco_proof: FAIL state elements in one netlist only: {', '.join(missing[:10])}")
        return 1
    unclocked = {register for register, name in gate_registers.items()
                 if gate.instances[name][0].startswith("sg13g2_sdf") and "CLK" not in gate.instances[name][1]}
    print(f"eco_proof: {len(gold_registers)} state elements paired, {len(aliases)} of them under another name, "
          f"{len(unclocked)} without a clock yet", flush=True)

    gold_cut = cut(gold, library, aliases, "gold", "gold", unclocked)
    gate_cut = cut(gate, library, {}, "gate", "gate", unclocked)
    outputs = sorted(set(gold_cut["outputs"]) | set(gate_cut["outputs"]))
    lonely = [key for key in outputs if key not in gold_cut["outputs"] or key not in gate_cut["outputs"]]
    if lonely:
        print(f"eco_proof: FAIL outputs in one netlist only: {', '.join(lonely[:10])}")
        return 1
    if arguments.only:
        wanted = set(arguments.only)
        outputs = [key for key in outputs if key.split("/")[0] in wanted]
    inputs = sorted(set(gold_cut["inputs"]) | set(gate_cut["inputs"]))
    inputs += [f"free/{name}" for name in gold_cut["free"] + gate_cut["free"]]
    write_module(os.path.join(arguments.work, "gold.v"), gold_cut, inputs, outputs)
    write_module(os.path.join(arguments.work, "gate.v"), gate_cut, inputs, outputs)
    with open(os.path.join(arguments.work, "ports.txt"), "w") as stream:
        for index, key in enumerate(inputs):
            stream.write(f"i{index} {key}\n")
        for index, key in enumerate(outputs):
            stream.write(f"o{index} {key}\n")
    print(f"eco_proof: {len(outputs)} outputs and {len(inputs)} inputs compared, "
          f"netlists cut in {time.time() - start:.1f} s", flush=True)

    # build the miter and its AIG
    script = os.path.join(arguments.work, "miter.ys")
    aig = os.path.join(arguments.work, "miter.aig")
    aig_map = os.path.join(arguments.work, "miter.map")
    with open(script, "w") as stream:
        stream.write(f"read_liberty -ignore_miss_func {liberty[0]}\n")
        stream.write(f"read_verilog {os.path.join(arguments.work, 'gold.v')}\n")
        stream.write(f"read_verilog {os.path.join(arguments.work, 'gate.v')}\n")
        stream.write("hierarchy -check\n")
        stream.write("flatten -noscopeinfo gold gate\n")
        stream.write("miter -equiv -flatten gold gate miter\n")
        stream.write("hierarchy -top miter\n")
        stream.write("techmap\n")
        stream.write("opt_clean\n")
        stream.write("aigmap\n")
        stream.write(f"write_aiger -map {aig_map} {aig}\n")
    step = time.time()
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(arguments.work, "miter.log"), "-s", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(aig):
        print(f"eco_proof: FAIL Yosys could not build the miter, see {arguments.work}/miter.log")
        return 1
    print(f"eco_proof: miter built in {time.time() - step:.0f} s", flush=True)

    # prove the miter output constant with ABC
    step = time.time()
    result = subprocess.run(["yosys-abc", "-c", f"&r {aig}; &ps; &cec -m"], capture_output=True, text=True)
    with open(os.path.join(arguments.work, "abc.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    print(f"eco_proof: ABC finished in {time.time() - step:.0f} s", flush=True)
    if "Networks are equivalent" in result.stdout:
        print(f"eco_proof: PASS all {len(outputs)} outputs are equal, in {time.time() - start:.0f} s")
        return 0
    if "NOT EQUIVALENT" not in result.stdout:
        print(f"eco_proof: FAIL ABC gave no answer, see {arguments.work}/abc.log")
        return 1

    # replay the counterexample to name the outputs that differ
    # ABC gives none when the miter is plainly nonzero, so random patterns name them instead.
    match = re.search(r"INPUT: a = (\d+)'h([0-9A-Fa-f]+)", result.stdout)
    pattern = {}
    if match:
        value = int(match.group(2), 16)
        ports = dict(line.rstrip("\n").split(" ", 1) for line in open(os.path.join(arguments.work, "ports.txt")))
        for line in open(aig_map):
            fields = line.split()
            if fields[0] == "input" and value >> int(fields[1]) & 1:
                pattern[ports[fields[3].removeprefix("in_")]] = 1
        simulator = Simulator(library, width=0, patterns=[pattern])
    else:
        simulator = Simulator(library)
    gold_words = simulator.words(gold, aliases)
    gate_words = simulator.words(gate)
    gold_sinks = sinks(gold, library, aliases)
    gate_sinks = sinks(gate, library)
    differ = sorted(f"{owner}/{pin}" for (owner, pin), net in gold_sinks.items()
                    if (owner, pin) in gate_sinks and not (owner == "port" and pin.startswith(UNCHECKED_OUTPUTS))
                    and gold_words.get(net) != gate_words.get(gate_sinks[(owner, pin)]))
    for name in differ[:20]:
        print(f"  differs: {name}")
    if not match:
        print(f"eco_proof: FAIL the miter output is not zero, {len(differ)} outputs differ in simulation")
        return 1
    path = os.path.join(arguments.work, "counterexample.json")
    with open(path, "w") as stream:
        json.dump([pattern], stream)
    print(f"eco_proof: FAIL {len(differ)} outputs differ under the counterexample in {path}")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except EcoError as error:
        print(f"eco_proof: FAIL {error}")
        sys.exit(1)
