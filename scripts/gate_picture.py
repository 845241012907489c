#!/usr/bin/env python3
# Clock gate picture

import collections
import functools
import math
import os
import re
import sys

import picture_canvas

if len(sys.argv) != 3:
    sys.exit("usage: gate_picture.py DATABASE_OR_DUMP OUTPUT_PNG")
source, png = sys.argv[1:]

WIDTH_PX = 1800
GATE_MASTER = "sg13g2_slgcp"
GATE_NAME = re.compile(r"(.*_gate)\.u_cell$")

# The gates of release 1.1 share the muted colours. Every later gate takes one of the bright colours,
# chosen so that gates with flops close together differ.
RELEASE_11 = ["u_datapath.u_derotation_gate", "u_datapath.u_correlation_gate", "u_datapath.u_fourth_gate",
              "u_app_in.u_capture_gate", "u_writer.u_capture_gate", "u_bist.u_clock_gate"]
MUTED = ["#7b8fa6", "#a58d72", "#86a183", "#a083a0", "#a8a070", "#6f9c9a"]
BRIGHT = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6", "#bfef45", "#ffe119",
          "#469990", "#9a6324", "#000075", "#800000", "#808000", "#fabed4", "#dcbeff", "#aaffc3"]
UNGATED = "#dedede"

# Families by gate name, first match wins. A family with a tag names its gates by tag and index.
FAMILIES = [
    ("release 1.1 gates", "", "(" + "|".join(re.escape(name) for name in RELEASE_11) + ")$"),
    ("window histories", "", r"u_datapath\.u_\w+_window\.u_history_gate"),
    ("LLR queue entries", "L", r"u_llr_out\.g_entry\[\d+\]\.u_entry_gate"),
    ("report queue entries", "R", r"u_regs\.u_report_queue\.g_entry\[\d+\]\.u_entry_gate"),
    ("phase port entries", "P", r"u_datapath\.u_port\.g_entry\[\d+\]\.u_entry_gate"),
    ("sequencer", "S", r"u_sequencer\."),
    ("window and subblock sums", "", r"u_datapath\.(u_\w+_window\.u_window|u_\w+_subblock\.\w+|u_residual_sum)_gate"),
    ("other", "", r""),
]


def fail(messages):
    for message in messages:
        print(f"gate_picture: FAIL, {message}")
    sys.exit(1)


def short(name):
    return name.replace("\\", "")


def listing(names):
    return ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")


work = os.path.join(os.path.dirname(os.path.abspath(png)), "picture_work")
dump = picture_canvas.load(source, work)
instances = dump["instances"]
dbu = dump["dbu"]
clock_nets = [net for net in dump["nets"] if net["type"] == "CLOCK"]
if not clock_nets:
    fail([f"no clock nets in {source}, which has no clock tree yet"])

# find the gates by master, and their names
gates = [index for index, record in enumerate(instances) if record[1].startswith(GATE_MASTER)]
if not gates:
    fail([f"no {GATE_MASTER} clock gate in {source}"])
gate_names = {}
nameless = []
for index in gates:
    match = GATE_NAME.match(short(instances[index][0]))
    if match:
        gate_names[index] = match.group(1)
    else:
        nameless.append(short(instances[index][0]))
if nameless:
    fail([f"{len(nameless)} of {len(gates)} clock gates have no name ending in _gate.u_cell, "
          f"so the dump is flattened or renamed: {listing(nameless)}"])
missing = sorted(set(RELEASE_11) - set(gate_names.values()))
if missing:
    fail([f"release 1.1 gates not found: {', '.join(missing)}"])
print(f"gate_picture: {len(gates)} clock gates in {source}", flush=True)

# map each clock net to its driver and each cell to its clock input
driver = {}
input_net = {}
for number, net in enumerate(clock_nets):
    for pin in net["pins"]:
        if pin[2] == "OUTPUT":
            driver[number] = pin[0]
        elif not instances[pin[0]][4]:
            input_net[pin[0]] = number
for number, net in enumerate(clock_nets):
    if number not in driver and not any(port[1] == "INPUT" for port in net["ports"]):
        fail([f"clock net {short(net['name'])} has no driver"])

# Walk each clock net up through the tree cells to the nearest gate, or to a clock port (None).
gate_above = {}
broken = []
for start in range(len(clock_nets)):
    path = []
    number = start
    while number not in gate_above:
        path.append(number)
        cell = driver.get(number)
        if cell is None:
            found = None
            break
        if cell in gate_names:
            found = cell
            break
        if cell not in input_net or len(path) > len(clock_nets):
            broken.append(short(clock_nets[start]["name"]))
            found = None
            break
        number = input_net[cell]
    else:
        found = gate_above[number]
    for step in path:
        gate_above[step] = found
if broken:
    fail([f"clock nets whose walk up the tree reaches neither a gate nor a clock port: {listing(broken)}"])

# count the flops and tree buffers under each gate
flops = collections.defaultdict(list)
buffers = collections.Counter()
for number, net in enumerate(clock_nets):
    cell = driver.get(number)
    if cell is not None and cell not in gate_names:
        buffers[gate_above[number]] += 1
    for pin in net["pins"]:
        if pin[1] == "CLK" and pin[2] == "INPUT" and pin[0] not in gate_names and not instances[pin[0]][4]:
            flops[gate_above[number]].append(pin[0])
gated = sum(len(flops[gate]) for gate in gates)
idle = [gate_names[gate] for gate in gates if not flops[gate]]
if idle:
    fail([f"clock gates that drive no flop: {listing(idle)}"])


# sort the gates into families
def family_of(name):
    for number, (_, _, pattern) in enumerate(FAMILIES):
        if re.match(pattern, name):
            return number


def label(gate):
    name = gate_names[gate]
    tag = FAMILIES[family[gate]][1]
    indices = re.findall(r"\[(\d+)\]", name)
    if tag and indices:
        return tag + ".".join(indices)
    parts = [re.sub(r"^u_", "", part) for part in name.split(".")]
    if parts[0] == "datapath" and len(parts) > 1:
        parts = parts[1:]
    return re.sub(r"_gate$", "", ".".join(parts))


def in_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


family = {gate: family_of(gate_names[gate]) for gate in gates}
members = collections.defaultdict(list)
for gate in sorted(gates, key=lambda gate: in_order(gate_names[gate])):
    members[family[gate]].append(gate)
empty = [title for number, (title, _, _) in enumerate(FAMILIES) if number not in members and title != "other"]
if empty:
    fail([f"no gates in the families {', '.join(empty)}, so their units are renamed"])

# report the counts
print(f"gate_picture: {gated} gated flops, {len(flops[None])} flops on ungated clock nets, "
      f"{sum(buffers[gate] for gate in gates)} tree cells below the gates", flush=True)
for number, (title, _, _) in enumerate(FAMILIES):
    print(f"  {title:26s} {len(members[number]):3d} gates {sum(len(flops[gate]) for gate in members[number]):6d} flops")
for gate in sorted(gates, key=lambda gate: (family[gate], in_order(gate_names[gate]))):
    print(f"    {gate_names[gate]:62s} {label(gate):24s} {len(flops[gate]):4d} flops {buffers[gate]:3d} buffers")

# Cut the die into squares of about 30 px and measure how far apart two gates' flops lie, in squares.
die = [value / dbu for value in dump["die"]]
die_width = die[2] - die[0]
pixel = die_width / (WIDTH_PX - 120)
square = 30 * pixel


def centre(index):
    box = instances[index][2]
    return (box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu


squares = {gate: {(int(x // square), int(y // square)) for x, y in map(centre, flops[gate])} for gate in gates}


@functools.lru_cache(maxsize=None)
def distance(first, second):
    return min(max(abs(a[0] - b[0]), abs(a[1] - b[1])) for a in squares[first] for b in squares[second])


# Colour the largest gates first, each with the colour whose nearest holder is farthest away.
colour = {}
for palette, group in ((MUTED, [gate for gate in gates if family[gate] == 0]),
                       (BRIGHT, [gate for gate in gates if family[gate] != 0])):
    for gate in sorted(group, key=lambda gate: (-len(flops[gate]), gate_names[gate])):
        def clearance(candidate):
            holders = [other for other in colour if colour[other] == candidate]
            return min((distance(gate, other) for other in holders), default=math.inf)
        colour[gate] = max(palette, key=lambda candidate: (clearance(candidate), -palette.index(candidate)))
close = [(gate_names[first], gate_names[second]) for first in gates for second in gates
         if first < second and colour[first] == colour[second] and distance(first, second) <= 1]
print(f"gate_picture: {len(set(colour.values()))} colours, {len(close)} pairs of touching gates share one", flush=True)
for first, second in close:
    print(f"  same colour, touching: {first} and {second}")

# set up the canvas
canvas = picture_canvas.Canvas(dump["design"])
ungated_layer = canvas.style(UNGATED)
colour_layers = {value: canvas.style(value) for value in MUTED + BRIGHT}
macro_layer = canvas.style("#404040", fill=False, width=2)
macro_text_layer = canvas.style("#707070")
outline_layer = canvas.style("#000000", fill=False)
line_layer = canvas.style("#202020")
gate_layers = {value: canvas.style(value, frame="#000000", width=2) for value in MUTED + BRIGHT}
backdrop_layer = canvas.style("#ffffff", frame="#a0a0a0")
text_layer = canvas.style("#000000")


# Widen every flop to at least 2 px a side, since a row is under 3 px high at this scale.
def flop_box(layer, index):
    x0, y0, x1, y1 = [value / dbu for value in instances[index][2]]
    grow_x = max(0.0, (2 * pixel - (x1 - x0)) / 2)
    grow_y = max(0.0, (2 * pixel - (y1 - y0)) / 2)
    canvas.box(layer, x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y)


# draw the flops by gate, the ungated ones in grey
for index in flops[None]:
    flop_box(ungated_layer, index)
for gate in gates:
    for index in flops[gate]:
        flop_box(colour_layers[colour[gate]], index)

# draw the SRAM macros with their bank names
for index, record in enumerate(instances):
    if not record[4]:
        continue
    x0, y0, x1, y1 = [value / dbu for value in record[2]]
    canvas.box(macro_layer, x0, y0, x1, y1)
    bank = re.sub(r"^u_banks\.u_|\.g_\w+\.u_macro$", "", short(record[0]))
    canvas.text(macro_text_layer, bank, (x0 + x1) / 2, (y0 + y1) / 2 - 8 * pixel, 16 * pixel, "centre")
canvas.box(outline_layer, *die)

# join each gate to the centre of its flops
places = {}
for gate in gates:
    places[gate] = centre(gate)
    points = [centre(index) for index in flops[gate]]
    middle_x = sum(point[0] for point in points) / len(points)
    middle_y = sum(point[1] for point in points) / len(points)
    canvas.line(line_layer, [places[gate], (middle_x, middle_y)], 1.2 * pixel)
    canvas.dot(line_layer, middle_x, middle_y, 2.5 * pixel)

# Put each tag beside its gate, or failing that farther out with a leader, where no gate or earlier
# tag lies. Gates of one queue sit within a few pixels of each other, so the nearest place is often taken.
tag_height = 11 * pixel
taken = [(x - 7 * pixel, y - 7 * pixel, x + 7 * pixel, y + 7 * pixel) for x, y in places.values()]


def free(left, bottom, right, top):
    return all(right < other[0] or left > other[2] or top < other[1] or bottom > other[3] for other in taken)


for gate in sorted(gates, key=lambda gate: places[gate]):
    x, y = places[gate]
    text = label(gate)
    width = canvas.font.text(text, canvas.layout.dbu, tag_height / canvas.font.dheight()).bbox().width() \
        * canvas.layout.dbu
    spot = None
    for radius in (10, 24, 40, 58, 80):
        for angle in (0, 180, 90, 270, 30, 150, 330, 210, 60, 120, 300, 240):
            dx, dy = math.cos(math.radians(angle)), math.sin(math.radians(angle))
            end_x, end_y = x + radius * pixel * dx, y + radius * pixel * dy
            left = end_x if dx > 0.3 else end_x - width if dx < -0.3 else end_x - width / 2
            bottom = end_y if dy > 0.3 else end_y - tag_height if dy < -0.3 else end_y - tag_height / 2
            if free(left - 2 * pixel, bottom - 2 * pixel, left + width + 2 * pixel, bottom + tag_height + 2 * pixel):
                spot = (radius, end_x, end_y, left, bottom)
                break
        if spot:
            break
    if spot is None:
        spot = (10, x, y, x + 10 * pixel, y - tag_height / 2)
    radius, end_x, end_y, left, bottom = spot
    if radius > 10:
        canvas.line(line_layer, [(x, y), (end_x, end_y)], 0.8 * pixel)
    taken.append((left - 2 * pixel, bottom - 2 * pixel, left + width + 2 * pixel, bottom + tag_height + 2 * pixel))
    canvas.text(text_layer, text, left, bottom, tag_height, backdrop=backdrop_layer)
for gate in gates:
    canvas.diamond(gate_layers[colour[gate]], *places[gate], 7 * pixel)

# write the title and legend
heading = f"{dump['design']} clock gates and their flops ({os.path.basename(source)}), " \
          f"{len(gates)} gates, {gated} gated flops"
canvas.text(text_layer, heading, die[0], die[3] + 30 * pixel, 20 * pixel)
entries = []
for number, (title, tag, _) in enumerate(FAMILIES):
    group = members[number]
    if not group:
        continue
    text = f"{title}  {len(group)} gates, {sum(len(flops[gate]) for gate in group)} flops"
    tagged = [label(gate) for gate in group if "[" in gate_names[gate]]
    if tag and tagged:
        text += f"  ({tagged[0]} to {tagged[-1]})" if len(tagged) > 1 else f"  ({tagged[0]})"
    entries.append(([colour[gate] for gate in group], text))
entries.append(([UNGATED], f"ungated flops  {len(flops[None])}"))
rows = 4
row_height = 22 * pixel
top = die[1] - 25 * pixel
x = die[0]
for first in range(0, len(entries), rows):
    widest = 0.0
    for number, (colours, text) in enumerate(entries[first:first + rows]):
        y = top - number * row_height
        shown = list(dict.fromkeys(colours))[:8]
        step = 40 * pixel / len(shown)
        for position, value in enumerate(shown):
            canvas.box(colour_layers.get(value, ungated_layer), x + position * step, y - 14 * pixel,
                       x + (position + 1) * step, y)
        widest = max(widest, canvas.text(text_layer, text, x + 48 * pixel, y - 13 * pixel, 13 * pixel))
    x += widest + 100 * pixel
canvas.save(png, WIDTH_PX, canvas.top.dbbox().enlarged(12 * pixel, 12 * pixel))
