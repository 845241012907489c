#!/usr/bin/env python3
# Routed net connectivity check

import re
import sys

# A net passes when its routed wires and vias join all of its pins. Wires meet where an end of one lies
# on another of the same layer, and a via joins its two layers at its point. A pin is reached by a wire
# or via of its layer that touches its shape. The router has left the trunk net clock_trunk_0 in two
# pieces after routing a routed database, which the database still counts as routed.

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = {"Via1": 0, "Via2": 1, "Via3": 2, "Via4": 3, "TopVia1": 4, "TopVia2": 5}


def fail(reason):
    print(f"check_net_route: FAIL, {reason}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"the DEF has no {name} section")
    return match.group(1)


def statement(body, name):
    for entry in re.split(r";\s*\n", body):
        fields = entry.split()
        if len(fields) > 1 and fields[0] == "-" and fields[1] == name:
            return entry
    return None


def macro_pins(lef_paths, master):
    """Size and pin rectangles by layer of one macro, in microns."""
    for path in lef_paths:
        text = open(path).read()
        match = re.search(rf"^MACRO {re.escape(master)}\s*\n(.*?)^END {re.escape(master)}", text, re.S | re.M)
        if not match:
            continue
        body = match.group(1)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
            shapes = []
            layer = None
            for line in pin.group(2).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
            pins[pin.group(1)] = shapes
        return (float(size.group(1)), float(size.group(2))), pins
    fail(f"no LEF gives macro {master}")


def place(rect, origin, orient, size, dbu):
    """A macro rectangle in die coordinates, for the orientations that rows use."""
    left, bottom, right, top = (round(value * dbu) for value in rect)
    width, height = round(size[0] * dbu), round(size[1] * dbu)
    if orient == "N":
        box = (left, bottom, right, top)
    elif orient == "FS":
        box = (left, height - top, right, height - bottom)
    elif orient == "S":
        box = (width - right, height - top, width - left, height - bottom)
    elif orient == "FN":
        box = (width - right, bottom, width - left, top)
    else:
        fail(f"orientation {orient} is not handled")
    return (origin[0] + box[0], origin[1] + box[1], origin[0] + box[2], origin[1] + box[3])


def parse_route(entry):
    """Wires as (layer, x1, y1, x2, y2) and vias as (lower layer index, x, y)."""
    wires = []
    vias = []
    match = re.search(r"\+ ROUTED (.*?)(?:\+ (?!ROUTED)|$)", entry, re.S)
    if not match:
        return wires, vias
    for part in re.split(r"\bNEW\b", match.group(1)):
        words = part.split()
        if not words:
            continue
        layer = words[0]
        if layer not in LAYERS:
            fail(f"wire on unknown layer {layer}")
        points = []
        last = None
        for point in re.findall(r"\(([^)]*)\)", part):
            values = point.split()
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
        tail = re.sub(r"\([^)]*\)", " ", part).split()[1:]
        for first, second in zip(points, points[1:]):
            wires.append((layer, *first, *second))
        if len(points) == 1:
            wires.append((layer, *points[0], *points[0]))
        for word in tail:
            name = re.match(r"(TopVia\d|Via\d)", word)
            if name:
                vias.append((VIAS[name.group(1)], *points[-1]))
    return wires, vias


def on_wire(point, wire):
    _, x1, y1, x2, y2 = wire
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)


def main():
    if len(sys.argv) < 4:
        fail("usage: check_net_route.py DEF NET LEF...")
    path, net = sys.argv[1:3]
    lefs = sys.argv[3:]
    text = open(path).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    entry = statement(section(text, "NETS"), net)
    if entry is None:
        fail(f"the DEF has no net {net}")
    wires, vias = parse_route(entry)
    if not wires:
        fail(f"net {net} has no wire")

    # the pins' shapes in die coordinates
    pins = []
    components = section(text, "COMPONENTS")
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
        if inst == "PIN":
            port = statement(section(text, "PINS"), pin)
            shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            origin = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            x, y = int(origin.group(1)), int(origin.group(2))
            box = tuple(int(value) for value in shape.groups()[1:])
            pins.append((f"port {pin}", [(shape.group(1), (x + box[0], y + box[1], x + box[2], y + box[3]))]))
            continue
        component = statement(components, inst)
        found = re.search(r"^-\s+\S+\s+(\S+).*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", component.strip(), re.S)
        if not found:
            fail(f"component {inst} is not placed")
        size, shapes = macro_pins(lefs, found.group(1))
        origin = (int(found.group(2)), int(found.group(3)))
        pins.append((f"{inst}/{pin}", [(layer, place(rect, origin, found.group(4), size, dbu)) for layer, rect in shapes[pin]]))

    # join wires that meet, and the two layers of each via
    parent = list(range(len(wires) + len(pins)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def join(first, second):
        parent[find(first)] = find(second)

    for index, wire in enumerate(wires):
        for other in range(index + 1, len(wires)):
            if wires[other][0] != wire[0]:
                continue
            if on_wire(wire[1:3], wires[other]) or on_wire(wire[3:5], wires[other]) \
                    or on_wire(wires[other][1:3], wire) or on_wire(wires[other][3:5], wire):
                join(index, other)
    for lower, x, y in vias:
        touched = [index for index, wire in enumerate(wires)
                   if wire[0] in (LAYERS[lower], LAYERS[lower + 1]) and on_wire((x, y), wire)]
        for index in touched[1:]:
            join(touched[0], index)
    for number, (name, shapes) in enumerate(pins):
        node = len(wires) + number
        for layer, (left, bottom, right, top) in shapes:
            for index, wire in enumerate(wires):
                if wire[0] == layer and (left <= wire[1] <= right and bottom <= wire[2] <= top
                                         or left <= wire[3] <= right and bottom <= wire[4] <= top):
                    join(node, index)
            for lower, x, y in vias:
                if LAYERS[lower] == layer and left <= x <= right and bottom <= y <= top:
                    for index, wire in enumerate(wires):
                        if wire[0] in (LAYERS[lower], LAYERS[lower + 1]) and on_wire((x, y), wire):
                            join(node, index)

    groups = {}
    for number, (name, _) in enumerate(pins):
        groups.setdefault(find(len(wires) + number), []).append(name)
    if len(groups) > 1:
        pieces = "; ".join(", ".join(names) for names in groups.values())
        fail(f"net {net} joins its pins in {len(groups)} pieces: {pieces}")
    print(f"check_net_route: PASS, net {net} joins its {len(pins)} pins with {len(wires)} wires and {len(vias)} vias")


main()
