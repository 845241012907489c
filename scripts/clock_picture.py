#!/usr/bin/env python3
# Clock tree picture

import collections
import math
import os
import re
import sys

import picture_canvas

if len(sys.argv) != 3:
    sys.exit("usage: clock_picture.py DATABASE_OR_DUMP OUTPUT_PNG")
source, png = sys.argv[1:]

WIDTH_PX = 1600
BRANCH_COLOURS = ["#9cbbe3", "#e8a15a", "#b58bd0", "#d9c24a", "#67c2b8", "#e38aa8", "#a7c970", "#c9a27e"]
MASTER_COLOURS = ["#000000", "#1f4fb4", "#1e8a3a", "#b02020", "#7a4fa0", "#8a6a2a", "#505050", "#2a8a8a"]
TRUNK = "#e00000"
GATE = "#ffd000"
SRAM_PIN = "#e000c0"


def fail(message):
    print(f"clock_picture: FAIL, {message}")
    sys.exit(1)


work = os.path.join(os.path.dirname(os.path.abspath(png)), "picture_work")
dump = picture_canvas.load(source, work)
instances = dump["instances"]
dbu = dump["dbu"]
clock_nets = [net for net in dump["nets"] if net["type"] == "CLOCK"]
if not clock_nets:
    fail(f"no clock nets in {source}, which has no clock tree yet")
routed = sum(1 for net in clock_nets if net.get("wires"))
print(f"clock_picture: {len(clock_nets)} clock nets, {routed} of them routed", flush=True)


def short(name):
    return name.replace("\\", "")


def title(name):
    return re.sub(r"(^|\.)u_", r"\1", name)


# drivers and loads of each clock net
driver_of = {}
output_net = {}
for number, net in enumerate(clock_nets):
    outputs = [pin for pin in net["pins"] if pin[2] == "OUTPUT"]
    ports = [port for port in net["ports"] if port[1] == "INPUT"]
    if outputs:
        pin = outputs[0]
        driver_of[number] = ("cell", pin[0], pin[3] / dbu, pin[4] / dbu)
        output_net[pin[0]] = number
    elif ports:
        x0, y0, x1, y1 = ports[0][2:]
        driver_of[number] = ("port", short(ports[0][0]), (x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu)
undriven = [short(net["name"]) for number, net in enumerate(clock_nets) if number not in driver_of]
if undriven:
    fail(f"clock nets without a driver: {', '.join(undriven[:5])}")
roots = [number for number, driver in driver_of.items() if driver[0] == "port"]
if not roots:
    fail("no clock net is driven by a port")

# Walk each tree from its port and name every net after its port or the nearest clock gate above it.
gates = {index for index, record in enumerate(instances) if record[1].startswith("sg13g2_slgcp")}
branch_of = {}
trunk_nets = set()
trunk_cells = set()
for root in roots:
    queue = collections.deque([(root, driver_of[root][1])])
    while queue:
        number, branch = queue.popleft()
        if number in branch_of:
            continue
        branch_of[number] = branch
        for pin in clock_nets[number]["pins"]:
            if pin[2] == "OUTPUT" or pin[0] not in output_net:
                continue
            below = short(instances[pin[0]][0]).rsplit(".u_cell", 1)[0] if pin[0] in gates else branch
            queue.append((output_net[pin[0]], below))

    # The trunk is the unbranched chain of buffers from the port, if it has two or more.
    chain_nets = []
    chain_cells = []
    number = root
    while True:
        loads = [pin for pin in clock_nets[number]["pins"] if pin[2] != "OUTPUT"]
        if len(loads) != 1 or loads[0][0] not in output_net or loads[0][0] in gates:
            break
        chain_nets.append(number)
        chain_cells.append(loads[0][0])
        number = output_net[loads[0][0]]
    if len(chain_cells) >= 2:
        trunk_nets.update(chain_nets)
        trunk_cells.update(chain_cells)
stray = [short(net["name"]) for number, net in enumerate(clock_nets) if number not in branch_of]
if stray:
    fail(f"clock nets not reached from a clock port: {', '.join(stray[:5])}")

# buffers, gates, flops and SRAM clock pins
buffers = collections.defaultdict(list)
gate_points = []
flops = collections.Counter()
sram_pins = []
for number, net in enumerate(clock_nets):
    for pin in net["pins"]:
        index, name, direction, x, y = pin
        record = instances[index]
        if record[4]:
            sram_pins.append((x / dbu, y / dbu, short(record[0]), name))
        elif index in gates:
            if direction == "OUTPUT":
                gate_points.append((x / dbu, y / dbu, short(record[0]).rsplit(".u_cell", 1)[0]))
        elif name == "CLK":
            flops[branch_of[number]] += 1
        elif direction == "OUTPUT" or pin[0] not in output_net:
            box = record[2]
            buffers[record[1]].append((index, (box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu))
if not buffers:
    fail(f"no buffers on the clock nets of {source}, which has no clock tree yet")
macros = [index for index, record in enumerate(instances) if record[4]]
clocked_macros = {pin[2] for pin in sram_pins}
if macros and len(clocked_macros) < len(macros):
    fail(f"{len(macros) - len(clocked_macros)} of {len(macros)} SRAM macros have no clock pin on a clock net")
print(f"clock_picture: {sum(len(points) for points in buffers.values())} tree cells, {len(gate_points)} clock gates, "
      f"{sum(flops.values())} flops, {len(sram_pins)} SRAM clock pins", flush=True)
print(f"clock_picture: trunk of {len(trunk_cells)} buffers on {len(trunk_nets)} nets", flush=True)
for branch, number in sorted(flops.items()):
    print(f"  {branch:36s} {number:6d} flops")

# canvas
die = [value / dbu for value in dump["die"]]
die_width = die[2] - die[0]
pixel = die_width / (WIDTH_PX - 120)
canvas = picture_canvas.Canvas(dump["design"])
macro_layer = canvas.style("#b0b0b0", fill=False)
macro_text_layer = canvas.style("#909090")
branches = sorted(set(branch_of.values()), key=lambda branch: (-flops[branch], branch))
branch_layers = {branch: canvas.style(BRANCH_COLOURS[number % len(BRANCH_COLOURS)])
                 for number, branch in enumerate(branches)}
# Name the largest trees, and count the rest in one entry, whose colours repeat.
named = branches[:len(BRANCH_COLOURS) - 1]
rest = branches[len(named):]
trunk_layer = canvas.style(TRUNK)
masters = sorted(buffers, key=lambda master: (not master.startswith("sg13g2_buf"),
                                              -int(re.sub(r"\D", "", master.rsplit("_", 1)[-1]) or 0), master))
master_layers = {master: canvas.style(MASTER_COLOURS[number % len(MASTER_COLOURS)])
                 for number, master in enumerate(masters)}
gate_layer = canvas.style(GATE, frame="#000000")
sram_layer = canvas.style(SRAM_PIN, frame="#000000")
outline_layer = canvas.style("#000000", fill=False)
backdrop_layer = canvas.style("#ffffff", frame="#808080")
text_layer = canvas.style("#000000")

# macros and flops underneath
for index in macros:
    x0, y0, x1, y1 = [value / dbu for value in instances[index][2]]
    canvas.box(macro_layer, x0, y0, x1, y1)
    bank = re.sub(r"^u_banks\.u_|\.g_\w+\.u_macro$", "", short(instances[index][0]))
    canvas.text(macro_text_layer, bank, (x0 + x1) / 2, (y0 + y1) / 2 - 8 * pixel, 16 * pixel, "centre")
canvas.box(outline_layer, *die)

# Draw the routed shapes where the net has them, or else a straight line from driver to each load.
# Routed shapes are widened to about a pixel and a half, since at this scale the real widths vanish.
for number, net in enumerate(clock_nets):
    layer = trunk_layer if number in trunk_nets else branch_layers[branch_of[number]]
    width = (5.0 if number in trunk_nets else 1.5) * pixel
    if net.get("wires"):
        for _, x0, y0, x1, y1 in net["wires"]:
            x0, y0, x1, y1 = [value / dbu for value in (x0, y0, x1, y1)]
            grow_x = max(0.0, (width - (x1 - x0)) / 2)
            grow_y = max(0.0, (width - (y1 - y0)) / 2)
            canvas.box(layer, x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y)
        continue
    _, _, x, y = driver_of[number]
    for pin in net["pins"]:
        if pin[2] != "OUTPUT":
            canvas.line(layer, [(x, y), (pin[3] / dbu, pin[4] / dbu)], width)

# tree cells sized by drive strength
for master, points in buffers.items():
    drive = int(re.sub(r"\D", "", master.rsplit("_", 1)[-1]) or 1)
    radius = (1.0 + 0.8 * math.sqrt(drive)) * pixel
    for index, x, y in points:
        canvas.dot(master_layers[master], x, y, radius * (1.4 if index in trunk_cells else 1.0))

# clock gates, SRAM clock pins and clock ports
# Name the gates of the largest trees only, since the queue entries' gates stand side by side.
for x, y, name in gate_points:
    canvas.diamond(gate_layer, x, y, 9 * pixel)
    if name in named:
        canvas.text(text_layer, title(name), x + 12 * pixel, y - 6 * pixel, 12 * pixel, backdrop=backdrop_layer)
for x, y, _, _ in sram_pins:
    canvas.box(sram_layer, x - 4 * pixel, y - 4 * pixel, x + 4 * pixel, y + 4 * pixel)
for root in roots:
    _, name, x, y = driver_of[root]
    canvas.text(text_layer, name, die[0] - 8 * pixel if x < die[0] + 0.02 * die_width else x, y - 7 * pixel,
                14 * pixel, "right" if x < die[0] + 0.02 * die_width else "centre")

# title and legend
heading = f"{dump['design']} clock tree ({os.path.basename(source)}), " + \
          ("routed wires" if routed else "straight lines from driver to load")
canvas.text(text_layer, heading, die[0], die[3] + 30 * pixel, 20 * pixel)
entries = [(branch_layers[branch], f"{title(branch)} tree  {flops[branch]} flops") for branch in named]
if rest:
    entries += [(branch_layers[rest[0]], f"{len(rest)} more gated trees  {sum(flops[branch] for branch in rest)} flops")]
entries += [(trunk_layer, f"trunk  {len(trunk_cells)} buffers")]
entries += [(master_layers[master], f"{master.replace('sg13g2_', '')}  {len(buffers[master])}") for master in masters]
entries += [(gate_layer, f"clock gate  {len(gate_points)}"),
            (sram_layer, f"SRAM clock pin  {len(sram_pins)} on {len(clocked_macros)} macros")]
rows = 6
row_height = 22 * pixel
top = die[1] - 25 * pixel
x = die[0]
for first in range(0, len(entries), rows):
    widest = 0.0
    for number, (layer, label) in enumerate(entries[first:first + rows]):
        y = top - number * row_height
        canvas.box(layer, x, y - 14 * pixel, x + 26 * pixel, y)
        widest = max(widest, canvas.text(text_layer, label, x + 34 * pixel, y - 13 * pixel, 13 * pixel))
    x += widest + 70 * pixel
canvas.save(png, WIDTH_PX, canvas.top.dbbox().enlarged(12 * pixel, 12 * pixel))
