#!/usr/bin/env python3
# Placement picture by design unit

import collections
import os
import re
import sys

import picture_canvas

if len(sys.argv) != 3:
    sys.exit("usage: unit_picture.py DATABASE_OR_DUMP OUTPUT_PNG")
source, png = sys.argv[1:]

# Units by instance name, first match wins. Synthesis flattens the design and names flops, clock gates
# and macros by their hierarchy, while most gates come out anonymous (_085238_) and are placed below.
UNITS = [
    ("lane 0", "lane 0", "#1f4fb4", r"u_datapath\.g_lane\[0\]\.u_lane\."),
    ("lane 1", "lane 1", "#72a7ff", r"u_datapath\.g_lane\[1\]\.u_lane\."),
    ("fourth power and windows", "fourth power", "#2ca02c",
     r"u_datapath\.(g_lane\[\d+\]\.u_fourth|u_fourth_subblock|u_fourth_window|u_app_subblock|u_app_window)\."),
    ("angle", "angle", "#d62728", r"u_datapath\.u_angle\."),
    ("datapath control and phase port", "control", "#f7a8a8", r"u_datapath\."),
    ("symbol writer", "writer", "#8c564b", r"u_writer\."),
    ("a-priori input", "a-priori", "#e377c2", r"u_app_in\."),
    ("LLR output", "LLR out", "#ff8c0e", r"u_llr_out\."),
    ("sequencer", "sequencer", "#9467bd", r"u_sequencer\."),
    ("bank logic", "banks", "#b5b800", r"u_banks\."),
    ("CSR port, registers, resets", "CSR", "#17becf", r"u_(csr_port|regs|rst_\w+)\."),
    ("BIST", "BIST", "#2b2d6e", r"u_bist\."),
]
UNASSIGNED_LIMIT = 0.01
GREY = "#c4c4c4"
WIDTH_PX = 1600

# Scan, reset and clock pins tie every flop to the chains and trees, so they carry no data flow.
IGNORED_PINS = {"CLK", "RESET_B", "SCD", "SCE"}
FILLERS = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
TIES = re.compile(r"sg13g2_tie(hi|lo)")
PORT_BUFFERS = re.compile(r"scan_(in|out)_buffer_\d+$")

work = os.path.join(os.path.dirname(os.path.abspath(png)), "picture_work")
dump = picture_canvas.load(source, work)
instances = dump["instances"]
names = [record[0].replace("\\", "") for record in instances]
count = len(instances)


def unit_of(name):
    for number, (_, _, _, pattern) in enumerate(UNITS):
        if re.match(pattern, name):
            return number
    return None


# pins of each instance, and the cells of the clock tree
drivers = collections.defaultdict(list)
loads = collections.defaultdict(list)
clock_tree = set()
sequential = set()
for net in dump["nets"]:
    pins = net["pins"]
    if net["type"] == "CLOCK":
        for pin in pins:
            if pin[1] in ("CLK", "GCLK") or instances[pin[0]][4]:
                continue
            clock_tree.add(pin[0])
    for pin in pins:
        if pin[1] == "CLK":
            sequential.add(pin[0])
    if net["type"] != "SIGNAL":
        continue
    sources = [pin[0] for pin in pins if pin[2] == "OUTPUT"]
    sinks = [pin[0] for pin in pins if pin[2] != "OUTPUT" and pin[1] not in IGNORED_PINS]
    for driver in sources:
        loads[driver].extend(sinks)
        for sink in sinks:
            drivers[sink].append(driver)

# sort the instances into kinds
kinds = []
for index, (name, master, _, origin, is_block, _) in enumerate(instances):
    if is_block:
        kind = "macro"
    elif FILLERS.match(master):
        kind = "filler"
    elif TIES.match(master):
        kind = "tie"
    elif index in clock_tree:
        kind = "clock"
    elif origin == "TIMING" or PORT_BUFFERS.match(name):
        kind = "buffer"
    else:
        kind = "logic"
    kinds.append(kind)

# Seed every named cell with its unit. A hierarchical name that fits no unit stops the run, since it
# means the design tree has changed under the table above.
labels = [None] * count
unmatched = collections.Counter()
for index, name in enumerate(names):
    if kinds[index] not in ("logic", "macro"):
        continue
    labels[index] = unit_of(name)
    if labels[index] is None and "." in name:
        unmatched[name.split(".")[0]] += 1
seeded = sum(1 for index in range(count) if labels[index] is not None and kinds[index] == "logic")
print(f"unit_picture: {seeded} logic cells named by their hierarchy", flush=True)

# order the unnamed gates and buffers from inputs to outputs
free = [index for index in range(count)
        if labels[index] is None and kinds[index] in ("logic", "buffer") and index not in sequential]
free_set = set(free)
pending = {index: sum(1 for driver in drivers[index] if driver in free_set) for index in free}
order = [index for index in free if pending[index] == 0]
for index in order:
    for sink in loads[index]:
        if sink in pending:
            pending[sink] -= 1
            if pending[sink] == 0:
                order.append(sink)
order_set = set(order)
looped = [index for index in free if index not in order_set]
order.extend(looped)
print(f"unit_picture: {len(free)} unnamed gates and buffers to assign, {len(looped)} of them on loops", flush=True)


def majority(neighbours, tied=False):
    votes = collections.Counter(labels[other] for other in neighbours if labels[other] is not None)
    if not votes:
        return None
    best = max(votes.values())
    leaders = sorted(unit for unit, number in votes.items() if number == best)
    return leaders[0] if len(leaders) == 1 or tied else None


# Give each unnamed cell the unit that most of its loads belong to, working back from the flops, so
# that a gate goes with the register it computes. Logic shared by both lanes feeds them equally and
# goes with its drivers instead, as do cells that reach no named load (output logic behind the last
# flops). A tie both ways falls to the first unit in the table.
for index in reversed(order):
    labels[index] = majority(loads[index])
for index in order:
    if labels[index] is None:
        labels[index] = majority(drivers[index])
    if labels[index] is None:
        labels[index] = majority(loads[index], tied=True)
for index in order:
    if labels[index] is None:
        labels[index] = majority(drivers[index], tied=True)

# shares of the logic cells
logic = [index for index in range(count) if kinds[index] == "logic"]
shares = collections.Counter(labels[index] for index in logic)
print(f"unit_picture: {len(logic)} logic cells")
for number, (title, _, _, _) in enumerate(UNITS):
    print(f"  {title:34s} {shares[number]:6d}  {100.0 * shares[number] / len(logic):5.1f} %")
unassigned = shares[None]
print(f"  {'unassigned':34s} {unassigned:6d}  {100.0 * unassigned / len(logic):5.1f} %")
others = collections.Counter(kinds[index] for index in range(count) if kinds[index] != "logic")
print("unit_picture: not drawn by unit: " + ", ".join(f"{number} {kind}" for kind, number in sorted(others.items())))

failures = []
if unassigned > UNASSIGNED_LIMIT * len(logic):
    failures.append(f"{unassigned} logic cells fit no unit, over {100 * UNASSIGNED_LIMIT:.0f} %")
empty = [title for number, (title, _, _, _) in enumerate(UNITS) if shares[number] == 0]
if empty:
    failures.append("no cells in " + ", ".join(empty))
if unmatched:
    failures.append("hierarchical names that fit no unit: " +
                    ", ".join(f"{prefix} ({number})" for prefix, number in unmatched.most_common(8)))
if failures:
    for failure in failures:
        print(f"unit_picture: FAIL, {failure}")
    sys.exit(1)

# scale the canvas, leaving room for port labels beside the die
dbu = dump["dbu"]
die = [value / dbu for value in dump["die"]]
die_width = die[2] - die[0]
pixel = die_width / (WIDTH_PX - 300)
canvas = picture_canvas.Canvas(dump["design"])
unit_layers = [canvas.style(colour) for _, _, colour, _ in UNITS]
grey_layer = canvas.style(GREY)
macro_layer = canvas.style("#404040", fill=False, width=2)
outline_layer = canvas.style("#000000", fill=False, width=1)
port_layer = canvas.style("#000000")
text_layer = canvas.style("#000000")

# cells by unit, the rest in grey
grey = 0
for index, (name, master, box, _, _, _) in enumerate(instances):
    x0, y0, x1, y1 = [value / dbu for value in box]
    if kinds[index] == "logic" and labels[index] is not None:
        canvas.box(unit_layers[labels[index]], x0, y0, x1, y1)
    elif kinds[index] in ("logic", "buffer", "clock", "tie"):
        canvas.box(grey_layer, x0, y0, x1, y1)
        grey += 1

# Name each unit on the square of about 60 by 60 px where it is both dense and alone (its count
# squared over all cells there), skipping squares that an earlier name covers, largest unit first.
square = 60 * pixel
density = collections.defaultdict(collections.Counter)
crowd = collections.Counter()
for index in logic:
    if labels[index] is not None:
        box = instances[index][2]
        place = (int((box[0] / dbu - die[0]) // square), int((box[1] / dbu - die[1]) // square))
        density[labels[index]][place] += 1
        crowd[place] += 1
for counts in density.values():
    for place in counts:
        counts[place] = counts[place] ** 2 / crowd[place]
backdrop_layer = canvas.style("#ffffff", frame="#000000")
label_layer = canvas.style("#000000")
taken = []
for number in sorted(density, key=lambda unit: -shares[unit]):
    text = UNITS[number][1]
    width = 0.75 * len(text) * 13 * pixel + 8 * pixel
    height = 20 * pixel
    for (column, row), _ in density[number].most_common():
        x = die[0] + (column + 0.5) * square
        y = die[1] + (row + 0.5) * square
        if all(abs(x - other_x) > (width + other_width) / 2 or abs(y - other_y) > height
               for other_x, other_y, other_width in taken):
            taken.append((x, y, width))
            canvas.text(label_layer, text, x, y - 6.5 * pixel, 13 * pixel, "centre", backdrop=backdrop_layer)
            break

# SRAM macros with their bank names
for index, (name, master, box, _, is_block, _) in enumerate(instances):
    if not is_block:
        continue
    x0, y0, x1, y1 = [value / dbu for value in box]
    canvas.box(macro_layer, x0, y0, x1, y1)
    title = re.sub(r"^u_banks\.u_|\.g_\w+\.u_macro$", "", names[index])
    canvas.text(text_layer, title, (x0 + x1) / 2, (y0 + y1) / 2 - 9 * pixel, 18 * pixel, "centre")
canvas.box(outline_layer, *die)

# ports as ticks on the edge, labelled by interface outside the die
groups = collections.defaultdict(list)
for net in dump["nets"]:
    for port in net["ports"]:
        name = port[0].replace("\\", "")
        match = re.match(r"([sm]_axis_[a-z]+)_t", name)
        group = match.group(1) if match else re.split(r"[_\[]", name)[0]
        x0, y0, x1, y1 = [value / dbu for value in port[2:]]
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        canvas.box(port_layer, centre_x - 2 * pixel, centre_y - 2 * pixel, centre_x + 2 * pixel, centre_y + 2 * pixel)
        groups[group].append((centre_x, centre_y))

# Join labels that would overlap on one side (clk and rst_n, scan and test_mode).
margin = 8 * pixel
label_height = 15 * pixel
sides = collections.defaultdict(list)
for group, points in groups.items():
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    if x < die[0] + 0.02 * die_width:
        sides["west"].append((y, group))
    elif x > die[2] - 0.02 * die_width:
        sides["east"].append((y, group))
    elif y < (die[1] + die[3]) / 2:
        sides["south"].append((x, group))
    else:
        sides["north"].append((x, group))
for side, labels_on_side in sides.items():
    joined = []
    for position, group in sorted(labels_on_side):
        if side in ("north", "south") and joined:
            spacing = (0.75 * len(joined[-1][1]) + 1) * label_height
        else:
            spacing = 1.5 * label_height
        if joined and position - joined[-1][0] < spacing:
            joined[-1] = ((joined[-1][0] + position) / 2, f"{joined[-1][1]}, {group}")
        else:
            joined.append((position, group))
    for position, text in joined:
        if side == "west":
            canvas.text(text_layer, text, die[0] - margin, position - label_height / 2, label_height, "right")
        elif side == "east":
            canvas.text(text_layer, text, die[2] + margin, position - label_height / 2, label_height, "left")
        elif side == "south":
            canvas.text(text_layer, text, position, die[1] - margin - label_height, label_height, "centre")
        else:
            canvas.text(text_layer, text, position, die[3] + margin, label_height, "centre")

# title above, legend below the die
heading = f"{dump['design']} placement by design unit ({os.path.basename(source)}), data flows from west to east"
canvas.text(text_layer, heading, die[0], die[3] + 40 * pixel, 20 * pixel)
entries = [(unit_layers[number], f"{title}  {shares[number]}  ({100.0 * shares[number] / len(logic):.1f} %)")
           for number, (title, _, _, _) in enumerate(UNITS)]
entries.append((grey_layer, f"buffers, clock tree, ties  {grey}"))
entries.append((macro_layer, "SRAM macro"))

# Fill the legend column by column, each as wide as its longest entry.
rows = 5
row_height = 24 * pixel
top = die[1] - 50 * pixel
x = die[0]
for first in range(0, len(entries), rows):
    widest = 0.0
    for number, (layer, label) in enumerate(entries[first:first + rows]):
        y = top - number * row_height
        canvas.box(layer, x, y - 15 * pixel, x + 28 * pixel, y)
        widest = max(widest, canvas.text(text_layer, label, x + 36 * pixel, y - 14 * pixel, 14 * pixel))
    x += widest + 80 * pixel
canvas.save(png, WIDTH_PX, canvas.top.dbbox().enlarged(12 * pixel, 12 * pixel))
