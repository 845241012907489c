#!/usr/bin/env python3
# Port net route check

import re
import sys

# A net passes when a wire of its non-default rule starts inside its port's shape, on the port's layer,
# and runs at least 1 um from there, jogs included. The router has written the port net clk back as a
# one-point stub after routing a routed database, which still counts as a wire in the database.
MIN_RUN_UM = 1.0


def fail(reason):
    print(f"check_port_route: FAIL, {reason}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"the DEF has no {name} section")
    return match.group(1)


def statement(body, net):
    for entry in re.split(r";\s*\n", body):
        fields = entry.split()
        if len(fields) > 1 and fields[0] == "-" and fields[1] == net:
            return entry
    return None


def main():
    if len(sys.argv) != 3:
        fail("usage: check_port_route.py DEF NET")
    path, net = sys.argv[1:]
    print(f"check_port_route: reading {path}")
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail("the DEF gives no distance unit")
    dbu = int(units.group(1))

    # port shape in die coordinates
    pin = statement(section(text, "PINS"), net)
    if pin is None:
        fail(f"net {net} has no port")
    shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", pin)
    if not shape or not place:
        fail(f"port {net} has no layer shape or place")
    if place.group(3) != "N":
        fail(f"port {net} has orientation {place.group(3)}, which this check does not handle")
    layer = shape.group(1)
    x, y = int(place.group(1)), int(place.group(2))
    left, bottom, right, top = (int(value) for value in shape.groups()[1:])
    port = (x + left, y + bottom, x + right, y + top)
    print(f"check_port_route: port {net} on {layer} at {[value / dbu for value in port]} um")

    # routed segments of the net
    route = statement(section(text, "NETS"), net)
    if route is None:
        fail(f"net {net} is not in the NETS section")
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", route)
    if not rule:
        fail(f"net {net} has no non-default rule")
    wiring = re.search(r"\+ (?:ROUTED|FIXED) (.*)", route, re.S)
    if not wiring:
        fail(f"net {net} has no routed wire")
    segments = []
    for segment in re.split(r"\bNEW\b", wiring.group(1)):
        fields = segment.split()
        if not fields or fields[0] != layer or "TAPER" in fields or "TAPERRULE" in fields:
            continue
        points = []
        for point in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
            previous = points[-1] if points else (None, None)
            points.append(tuple(previous[index] if value == "*" else int(value) for index, value in enumerate(point)))
        segments.extend(zip(points, points[1:]))

    # Follow the wire from the port through segments that share an end, since the router may jog
    # to the track of the first buffer's pin right after the port.
    def inside(point):
        return port[0] <= point[0] <= port[2] and port[1] <= point[1] <= port[3]

    reached = {point for segment in segments for point in segment if inside(point)}
    taken = set()
    grown = True
    while grown:
        grown = False
        for number, (start, end) in enumerate(segments):
            if number not in taken and (start in reached or end in reached):
                taken.add(number)
                reached.update((start, end))
                grown = True
    runs = [sum(abs(segments[number][1][0] - segments[number][0][0]) + abs(segments[number][1][1] - segments[number][0][1])
                for number in taken)] if taken else []
    if not runs:
        fail(f"no {layer} wire of rule {rule.group(1)} starts in port {net}")
    longest = max(runs) / dbu
    if longest < MIN_RUN_UM:
        fail(f"the {layer} wire from port {net} runs only {longest:.2f} um")
    print(f"check_port_route: PASS, {net} leaves its port on {layer} with rule {rule.group(1)} for {longest:.2f} um")


main()
