# Placement and netlist dump for the pictures

import json
import sys

import odb

if len(sys.argv) not in (3, 4):
    sys.exit("usage: openroad -python picture_dump.py DATABASE OUTPUT_JSON [NET_LIST]")
source, output = sys.argv[1:3]

# nets whose wires are wanted besides the clock nets, one name a line
wired = set()
if len(sys.argv) == 4:
    with open(sys.argv[3]) as handle:
        wired = {line.strip().replace("\\", "") for line in handle if line.strip()}

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()


def box(shape):
    return [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]


# instances
index = {}
instances = []
for inst in block.getInsts():
    master = inst.getMaster()
    index[inst.getName()] = len(instances)
    instances.append([inst.getName(), master.getName(), box(inst.getBBox()), str(inst.getSourceType()),
                      bool(master.isBlock()), str(inst.getPlacementStatus())])
print(f"picture_dump: {len(instances)} instances")

# Read the routed shapes of clock nets and listed nets only. Every signal wire would make the dump ten
# times larger, and no picture draws them all.
def wire_segments(net):
    wire = net.getWire()
    if wire is None:
        return []
    segments = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            segments.append([shape.layer.getName()] + box(shape.shape))
    return segments


# nets with their pins, apart from the supplies
nets = []
routed = 0
listed_found = 0
for net in block.getNets():
    kind = str(net.getSigType())
    if kind in ("POWER", "GROUND"):
        continue
    listed = net.getName().replace("\\", "") in wired
    pins = []
    for iterm in net.getITerms():
        entry = [index[iterm.getInst().getName()], iterm.getMTerm().getName(), str(iterm.getIoType())]
        if kind == "CLOCK" or listed:
            found, x, y = iterm.getAvgXY()
            if not found:
                centre = iterm.getBBox()
                x, y = (centre.xMin() + centre.xMax()) // 2, (centre.yMin() + centre.yMax()) // 2
            entry += [x, y]
        pins.append(entry)
    ports = [[bterm.getName(), str(bterm.getIoType())] + box(bterm.getBBox()) for bterm in net.getBTerms()]
    record = {"name": net.getName(), "type": kind, "pins": pins, "ports": ports}
    if kind == "CLOCK" or listed:
        record["wires"] = wire_segments(net)
        routed += kind == "CLOCK" and bool(record["wires"])
        listed_found += listed
    nets.append(record)
print(f"picture_dump: {len(nets)} nets, {routed} clock nets with routed wires")
if wired:
    print(f"picture_dump: {listed_found} of {len(wired)} listed nets found, with their wires")

# write the dump
with open(output, "w") as handle:
    json.dump({"design": block.getName(), "dbu": block.getDefUnits(), "die": box(block.getDieArea()),
               "core": box(block.getCoreArea()), "instances": instances, "nets": nets}, handle)
print(f"picture_dump: wrote {output}")
