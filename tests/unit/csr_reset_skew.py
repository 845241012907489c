#!/usr/bin/env python3
# Per-flop reset arrival for a yosys netlist

import argparse
import json
import sys

STORAGE = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
    "$sdff", "$sdffe", "$sdffce", "$dlatch", "$adlatch", "$dlatchsr", "$sr",
}
ASYNC_PINS = ("ARST", "ALOAD", "SET", "CLR")
SHARED_PINS = {"CLK", "EN", "ARST", "ALOAD", "SRST"}
VECTOR_PARAMS = ("ARST_VALUE", "SRST_VALUE")


def is_net(bit):
    return isinstance(bit, int)


def parameter_width(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def gate(kind, connections):
    parameters = {"A_SIGNED": "0", "A_WIDTH": format(1, "032b"), "Y_WIDTH": format(1, "032b")}
    directions = {"A": "input", "Y": "output"}
    if "B" in connections:
        parameters.update({"B_SIGNED": "0", "B_WIDTH": format(1, "032b")})
        directions["B"] = "input"
    return {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": connections}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--elements", required=True)
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    module = design["modules"][args.top]
    cells = module["cells"]
    known = set(design["modules"]) - {args.top}

    # name the nets
    next_bit = 2
    net_names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if is_net(bit):
                next_bit = max(next_bit, bit + 1)
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if bit not in net_names or net_names[bit].startswith("$"):
                    net_names[bit] = label
    for port in module["ports"].values():
        for bit in port["bits"]:
            if is_net(bit):
                next_bit = max(next_bit, bit + 1)

    def fresh():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def combinational(cell):
        kind = cell["type"]
        return kind.startswith("$") and kind not in STORAGE and not kind.startswith("$mem") \
            and kind not in known

    # find the reset nets and the level at which each is idle
    resets = set()
    active_high = set()
    for cell in cells.values():
        if cell["type"] in STORAGE:
            for pin in ASYNC_PINS:
                bits = [b for b in cell["connections"].get(pin, []) if is_net(b)]
                resets.update(bits)
                if parameter_width(cell["parameters"].get(pin + "_POLARITY", "0")):
                    active_high.update(bits)
    if not resets:
        sys.exit("csr_reset_skew: no flip-flop or latch with an asynchronous reset in the netlist")

    # mark the logic that a reset net reaches
    drivers = {}
    readers = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"][pin]
            for bit in bits:
                if not is_net(bit):
                    continue
                if direction == "output":
                    drivers[bit] = name
                else:
                    readers.setdefault(bit, []).append(name)
    tainted = set(resets)
    pending = list(resets)
    tainted_cells = set()
    while pending:
        bit = pending.pop()
        for name in readers.get(bit, []):
            cell = cells[name]
            if name in tainted_cells or not combinational(cell):
                continue
            tainted_cells.add(name)
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for out in bits:
                        if is_net(out) and out not in tainted:
                            tainted.add(out)
                            pending.append(out)

    # Leave out the synchronizers that drive the reset nets. Their own clear
    # only moves the whole tree, and holding them would hide the skew below.
    roots = set()
    pending = list(resets)
    seen = set(resets)
    while pending:
        bit = pending.pop()
        source = drivers.get(bit)
        if source is None:
            continue
        cell = cells[source]
        if cell["type"] in STORAGE:
            roots.add(source)
            continue
        if not combinational(cell):
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                for upstream in bits:
                    if is_net(upstream) and upstream not in seen:
                        seen.add(upstream)
                        pending.append(upstream)

    # split every other storage cell that reads a tainted net into single bits
    elements = []
    for name in sorted(cells):
        cell = cells[name]
        if cell["type"] not in STORAGE or name in roots:
            continue
        inputs = [b for pin, bits in cell["connections"].items()
                  if pin != "CLK" and cell["port_directions"][pin] == "input" for b in bits]
        if not any(is_net(b) and b in tainted for b in inputs):
            continue
        width = parameter_width(cell["parameters"]["WIDTH"])
        base = name.replace("$driver$", "")
        del cells[name]
        for index in range(width):
            part = json.loads(json.dumps(cell))
            part["parameters"]["WIDTH"] = format(1, "032b")
            for key in VECTOR_PARAMS:
                if key in part["parameters"]:
                    value = part["parameters"][key]
                    part["parameters"][key] = value[len(value) - 1 - index]
            for pin, bits in cell["connections"].items():
                if pin not in SHARED_PINS and len(bits) == width:
                    part["connections"][pin] = [bits[index]]
            label = base if width == 1 else f"{base}[{index}]"
            cell_name = f"$skew${label}"
            cells[cell_name] = part
            elements.append((cell_name, label))

    if not elements:
        sys.exit("csr_reset_skew: no storage bit reads a reset net, so there is no reset arrival to perturb")

    # Give each element its own view of the reset nets, and its own copy of the
    # logic between them. While its skew_hold bit is high the element sees every
    # reset net at its idle level, so holding the bit delays the moment the
    # element sees a reset assert.
    hold_bits = [fresh() for _ in elements]
    state_bits = []
    view_rows = []
    for number, (cell_name, label) in enumerate(elements):
        views = {}
        copies = {}

        def remap(bit):
            if not is_net(bit) or bit not in tainted:
                return bit
            if bit in resets:
                if bit not in views:
                    view = fresh()
                    hold = hold_bits[number]
                    if bit in active_high:
                        inverted = fresh()
                        cells[f"$skew$hold{number}_{bit}"] = gate("$not", {"A": [hold], "Y": [inverted]})
                        cells[f"$skew$view{number}_{bit}"] = gate("$and", {"A": [bit], "B": [inverted], "Y": [view]})
                    else:
                        cells[f"$skew$view{number}_{bit}"] = gate("$or", {"A": [bit], "B": [hold], "Y": [view]})
                    views[bit] = view
                    view_rows.append((number, net_names.get(bit, str(bit))))
                return views[bit]
            source = drivers[bit]
            if source not in copies:
                original = cells[source]
                copy = json.loads(json.dumps(original))
                outputs = {}
                for pin, bits in original["connections"].items():
                    if original["port_directions"][pin] == "output":
                        new_bits = [fresh() if is_net(b) else b for b in bits]
                        copy["connections"][pin] = new_bits
                        outputs.update(zip(bits, new_bits))
                copies[source] = outputs
                for pin, bits in original["connections"].items():
                    if original["port_directions"][pin] == "input":
                        copy["connections"][pin] = [remap(b) for b in bits]
                cells[f"$skew$copy{number}_{source}"] = copy
            return copies[source][bit]

        cell = cells[cell_name]
        for pin, bits in list(cell["connections"].items()):
            if pin != "CLK" and cell["port_directions"][pin] == "input":
                cell["connections"][pin] = [remap(b) for b in bits]
        state_bits.extend(cell["connections"]["Q"])

    # expose the holds and the stored bits
    module["ports"]["skew_hold"] = {"direction": "input", "bits": hold_bits}
    module["ports"]["skew_state"] = {"direction": "output", "bits": state_bits}
    module["netnames"]["skew_hold"] = {"hide_name": 0, "bits": hold_bits, "attributes": {}}
    module["netnames"]["skew_state"] = {"hide_name": 0, "bits": state_bits, "attributes": {}}

    json.dump(design, open(args.out, "w"))
    with open(args.elements, "w") as names, open(args.elements + ".views", "w") as listing:
        for number, (_, label) in enumerate(elements):
            nets = sorted({net for owner, net in view_rows if owner == number})
            names.write(f"{label}\n")
            listing.write(f"{label} <- {' '.join(nets)}\n")
    print(f"csr_reset_skew: {len(resets)} reset nets, {len(roots)} reset synchronizer flops, "
          f"{len(elements)} storage bits with their own reset arrival, {len(view_rows)} reset views")


if __name__ == "__main__":
    main()
