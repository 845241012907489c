#!/usr/bin/env python3
# ECO changes picture

import collections
import json
import os
import re
import sys

import picture_canvas

if len(sys.argv) not in (4, 5):
    sys.exit("usage: eco_picture.py ECO_DATABASE_OR_DUMP CHANGE_LIST OUTPUT_PNG [DATABASE_BEFORE]")
source, change_list, png = sys.argv[1:4]
before_source = sys.argv[4] if len(sys.argv) == 5 else None

KEYS = ("cells_added", "nets_rerouted", "cells_removed")
WIDTH_PX = 1600
CELLS = "#d4d4d4"
ADDED = "#d62728"
REROUTED = "#1f4fb4"
REMOVED = "#ff8c0e"
LABEL_LIMIT = 40
SKIPPED = re.compile(r"sg13g2_(fill|decap)")


def fail(messages):
    for message in messages:
        print(f"eco_picture: FAIL, {message}")
    sys.exit(1)


def short(name):
    return name.replace("\\", "")


def listing(names):
    return ", ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")


# read the list of changes
try:
    with open(change_list) as handle:
        changes = json.load(handle)
except (OSError, ValueError) as error:
    fail([f"cannot read {change_list}: {error}"])
if not isinstance(changes, dict):
    fail([f"{change_list} holds no JSON object"])
unknown = sorted(set(changes) - set(KEYS))
if unknown:
    fail([f"{change_list} has keys other than {', '.join(KEYS)}: {', '.join(unknown)}"])
for key in KEYS:
    names = changes.get(key, [])
    if not isinstance(names, list) or not all(isinstance(name, str) and name.strip() for name in names):
        fail([f"{key} in {change_list} is not a list of names"])
    names = [short(name.strip()) for name in names]
    repeated = sorted(name for name, number in collections.Counter(names).items() if number > 1)
    if repeated:
        fail([f"{key} names {listing(repeated)} more than once"])
    changes[key] = names
added, rerouted, removed = (changes[key] for key in KEYS)
both = sorted(set(added) & set(removed))
if both:
    fail([f"cells both added and removed: {listing(both)}"])
if not added and not rerouted and not removed:
    fail([f"{change_list} names no change"])
print(f"eco_picture: {len(added)} cells added, {len(rerouted)} nets rerouted, {len(removed)} cells removed "
      f"in {change_list}", flush=True)


def wire_set(net):
    return sorted(tuple(segment) for segment in net.get("wires") or [])


# Find every name in the ECO database. Each name that is missing, and each removed cell that is still
# there, stops the run, since a list that disagrees with its database would draw a wrong picture.
work = os.path.join(os.path.dirname(os.path.abspath(png)), "picture_work")
dump = picture_canvas.load(source, work, rerouted)
instances = {short(record[0]): record for record in dump["instances"]}
nets = {short(net["name"]): net for net in dump["nets"]}
failures = []
missing = [name for name in added if name not in instances]
if missing:
    failures.append(f"added cells not in {source}: {listing(missing)}")
missing = [name for name in rerouted if name not in nets]
if missing:
    failures.append(f"rerouted nets not in {source}: {listing(missing)}")
unrouted = [name for name in rerouted if name in nets and not nets[name].get("wires")]
if unrouted:
    failures.append(f"rerouted nets without wires in {source}: {listing(unrouted)}")
kept = [name for name in removed if name in instances]
if kept:
    failures.append(f"removed cells still in {source}: {listing(kept)}")

# Take the removed cells' sites from the database before the ECO, and check the other names against it.
sites = {}
if before_source and not failures:
    before = picture_canvas.load(before_source, work, rerouted)
    old_instances = {short(record[0]): record for record in before["instances"]}
    old_nets = {short(net["name"]): net for net in before["nets"]}
    present = [name for name in added if name in old_instances]
    if present:
        failures.append(f"added cells already in {before_source}: {listing(present)}")
    missing = [name for name in removed if name not in old_instances]
    if missing:
        failures.append(f"removed cells not in {before_source}: {listing(missing)}")
    unchanged = [name for name in rerouted if name in old_nets and wire_set(old_nets[name]) == wire_set(nets[name])]
    if unchanged:
        failures.append(f"rerouted nets with the same wires in {before_source}: {listing(unchanged)}")
    sites = {name: old_instances[name] for name in removed if name in old_instances}
if failures:
    fail(failures)

# report each change with its place
dbu = dump["dbu"]
for name in added:
    _, master, box, _, _, _ = instances[name]
    print(f"  added     {name:40s} {master:24s} at {box[0] / dbu:8.2f} {box[1] / dbu:8.2f} um")
for name in rerouted:
    wires = nets[name]["wires"]
    length = sum(max(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in wires) / dbu
    layers = sorted({wire[0] for wire in wires})
    print(f"  rerouted  {name:40s} {len(wires):4d} segments, {length:8.1f} um on {', '.join(layers)}")
for name in removed:
    if name in sites:
        _, master, box, _, _, _ = sites[name]
        print(f"  removed   {name:40s} {master:24s} at {box[0] / dbu:8.2f} {box[1] / dbu:8.2f} um")
    else:
        print(f"  removed   {name:40s} site not known without the database before the ECO")

# canvas
die = [value / dbu for value in dump["die"]]
die_width = die[2] - die[0]
pixel = die_width / (WIDTH_PX - 120)
canvas = picture_canvas.Canvas(dump["design"])
cell_layer = canvas.style(CELLS)
macro_layer = canvas.style("#b0b0b0", fill=False)
macro_text_layer = canvas.style("#909090")
outline_layer = canvas.style("#000000", fill=False)
removed_layer = canvas.style(REMOVED, fill=False, width=2)
removed_site_layer = canvas.style(REMOVED)
rerouted_layer = canvas.style(REROUTED)
added_layer = canvas.style(ADDED, frame="#000000")
leader_layer = canvas.style("#404040")
backdrops = {kind: canvas.style("#ffffff", frame=colour)
             for kind, colour in (("added", ADDED), ("rerouted", REROUTED), ("removed", REMOVED))}
text_layer = canvas.style("#000000")

# standard cells and macros underneath
for name, (_, master, box, _, is_block, _) in instances.items():
    x0, y0, x1, y1 = [value / dbu for value in box]
    if is_block:
        canvas.box(macro_layer, x0, y0, x1, y1)
        bank = re.sub(r"^u_banks\.u_|\.g_\w+\.u_macro$", "", name)
        canvas.text(macro_text_layer, bank, (x0 + x1) / 2, (y0 + y1) / 2 - 8 * pixel, 16 * pixel, "centre")
    elif not SKIPPED.match(master):
        canvas.box(cell_layer, x0, y0, x1, y1)
canvas.box(outline_layer, *die)

# Mark each change, since at this scale a cell is a pixel wide. Wires are widened to two pixels.
marks = []
for name in removed:
    if name not in sites:
        continue
    x0, y0, x1, y1 = [value / dbu for value in sites[name][2]]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    canvas.box(removed_site_layer, x0, y0, x1, y1)
    canvas.box(removed_layer, x - 7 * pixel, y - 7 * pixel, x + 7 * pixel, y + 7 * pixel)
    marks.append(("removed", name, x, y))
for name in rerouted:
    wires = nets[name]["wires"]
    for _, x0, y0, x1, y1 in wires:
        x0, y0, x1, y1 = [value / dbu for value in (x0, y0, x1, y1)]
        grow_x = max(0.0, (2 * pixel - (x1 - x0)) / 2)
        grow_y = max(0.0, (2 * pixel - (y1 - y0)) / 2)
        canvas.box(rerouted_layer, x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y)
    _, x0, y0, x1, y1 = max(wires, key=lambda wire: max(wire[3] - wire[1], wire[4] - wire[2]))
    marks.append(("rerouted", name, (x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu))
for name in added:
    x0, y0, x1, y1 = [value / dbu for value in instances[name][2]]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    canvas.dot(added_layer, x, y, 5 * pixel)
    marks.append(("added", name, x, y))

# Name each change beside its mark when there are few, moving a label up or down a row at a time
# until it covers no mark and no earlier label, with a leader line back to the mark.
labelled = len(marks) <= LABEL_LIMIT
if labelled:
    height = 11 * pixel
    row = 1.6 * height
    taken = [(x - 6 * pixel, y - 6 * pixel, x + 6 * pixel, y + 6 * pixel)
             for kind, _, x, y in marks if kind != "rerouted"]
    for kind, name, x, y in sorted(marks, key=lambda mark: (mark[3], mark[2])):
        width = 0.75 * len(name) * height + 0.4 * height
        for step in range(200):
            shift = (step + 1) // 2 * row * (1 if step % 2 else -1)
            for side in (1, -1):
                left = x + 10 * pixel if side > 0 else x - 10 * pixel - width
                bottom = y + shift - height / 2
                box = (left - 0.2 * height, bottom - 0.2 * height, left + width + 0.2 * height, bottom + 1.2 * height)
                if all(box[2] < other[0] or box[0] > other[2] or box[3] < other[1] or box[1] > other[3]
                       for other in taken) and die[0] - 200 * pixel < box[0] and box[2] < die[2] + 200 * pixel:
                    break
            else:
                continue
            break
        taken.append(box)
        if shift:
            end_x = left if side > 0 else left + width
            canvas.line(leader_layer, [(x, y), (end_x, bottom + height / 2)], 1.2 * pixel)
        canvas.text(text_layer, name, left, bottom, height, backdrop=backdrops[kind])

# title and legend
heading = (f"{dump['design']} ECO changes ({os.path.basename(source)}, {os.path.basename(change_list)})"
           + ("" if labelled else f", {len(marks)} marks, too many to name"))
canvas.text(text_layer, heading, die[0], die[3] + 30 * pixel, 20 * pixel)
removed_entry = (f"removed cell's site  {len(sites)} (from {os.path.basename(before_source)})" if before_source
                 else f"removed cells  {len(removed)}, sites not drawn without the database before the ECO")
entries = [(added_layer, f"added cell  {len(added)}"),
           (rerouted_layer, f"rerouted net  {len(rerouted)}"),
           (removed_layer, removed_entry),
           (cell_layer, "standard cell"),
           (macro_layer, "SRAM macro")]
rows = 3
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
