#!/usr/bin/env python3
# Pins that reach flagged antenna gates

import sys

import klayout.db as db

# Conductors from poly up, with the cut layer below each. Diffusion is left out, so a trace never
# passes through a transistor to its source or drain.
STACK = [
    ("GatPoly", (5, 0), None),
    ("Metal1", (8, 0), (6, 0)),
    ("Metal2", (10, 0), (19, 0)),
    ("Metal3", (30, 0), (29, 0)),
    ("Metal4", (50, 0), (49, 0)),
    ("Metal5", (67, 0), (66, 0)),
    ("TopMetal1", (126, 0), (125, 0)),
    ("TopMetal2", (134, 0), (133, 0)),
]


def fail(reason):
    print(f"antenna_sinks: FAIL, {reason}")
    sys.exit(1)


def box(values):
    left, bottom, right, top = (float(value) for value in values)
    return db.DBox(left, bottom, right, top)


def region(layout, top, layer, window):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_touching(index, window.to_itype(layout.dbu))).merged()


# Grow the gate's net through every contact and via inside the window, until it stops changing.
def trace(layout, top, gate, window):
    conductors = [region(layout, top, layer, window) for _, layer, _ in STACK]
    cuts = [None if cut is None else region(layout, top, cut, window) for _, _, cut in STACK]
    net = [db.Region() for _ in STACK]
    net[0] = conductors[0].interacting(db.Region(gate.to_itype(layout.dbu)))
    if net[0].is_empty():
        fail(f"no poly under the gate at {gate}")
    size = -1
    while size != sum(part.count() for part in net):
        size = sum(part.count() for part in net)
        for level in range(1, len(STACK)):
            lower = cuts[level].interacting(net[level - 1])
            net[level] = conductors[level].interacting(lower) + net[level]
            upper = cuts[level].interacting(net[level])
            net[level - 1] = conductors[level - 1].interacting(upper) + net[level - 1]
        net = [part.merged() for part in net]
    return {name: part for (name, _, _), part in zip(STACK, net)}


def main():
    if len(sys.argv) != 3:
        fail("usage: antenna_sinks.py GDS REQUEST")
    gds, request = sys.argv[1:]

    # read the gates and their candidate pins
    gates = {}
    pins = {}
    with open(request) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if fields and fields[0] == "gate" and len(fields) == 6:
                gates[fields[1]] = box(fields[2:])
            elif fields and fields[0] == "pin" and len(fields) == 8:
                pins.setdefault(fields[1], []).append((fields[2], fields[3], box(fields[4:])))
            else:
                fail(f"{request}:{number} is not a gate or pin line")
    if not gates:
        fail(f"{request} lists no gate")

    print(f"antenna_sinks: reading {gds}")
    layout = db.Layout()
    layout.read(gds)
    if len(layout.top_cells()) != 1:
        fail(f"{gds} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    layer_names = {name for name, _, _ in STACK}

    # trace each gate in a window around it and its candidate pins
    found = 0
    lost = []
    for key, gate in gates.items():
        window = db.DBox(gate)
        for _, layer, shape in pins.get(key, []):
            if layer not in layer_names:
                fail(f"pin layer {layer} is not in the stack")
            window += shape
        window = window.enlarged(10.0, 10.0)
        net = trace(layout, top, gate, window)
        reached = 0
        for pin, layer, shape in pins.get(key, []):
            if not net[layer].interacting(db.Region(shape.to_itype(layout.dbu))).is_empty():
                print(f"sink {key} {pin}")
                reached += 1
        if not reached:
            lost.append(key)
        found += reached
    if lost:
        fail(f"gates {' '.join(lost)} reach none of their candidate pins")
    print(f"antenna_sinks: {found} pin shapes on {len(gates)} gates")


main()
