# Netlist patch of a functional ECO on a routed database

import json
import os
import sys
from collections import Counter

import odb

KEPT_PREFIXES = ("sg13g2_dfr", "sg13g2_sdf", "sg13g2_dl", "sg13g2_slgcp", "sg13g2_lgcp",
                 "sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_sighold")
CROWDED_NET = 32


def fail(message):
    print(f"eco_apply: FAIL {message}", flush=True)
    sys.exit(1)


plan_path = os.environ["ECO_PLAN"]
source = os.environ["ECO_FROM"]
target = os.environ["ECO_TO"]
report_path = os.environ["ECO_REPORT"]

with open(plan_path) as stream:
    plan = json.load(stream)

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
print(f"eco_apply: read {source}", flush=True)

# find the scan enable behind its port buffer
port = block.findBTerm("scan_en")
if port is None or port.getNet() is None:
    fail("scan_en port has no net")
port_loads = list(port.getNet().getITerms())
if len(port_loads) != 1:
    fail(f"scan_en drives {len(port_loads)} loads, not one port buffer")
scan_enable = port_loads[0].getInst().findITerm("X").getNet()
if scan_enable.getName() != plan["scan_enable"]:
    fail(f"scan enable is {scan_enable.getName()}, the plan expects {plan['scan_enable']}")

changed_nets = set()
created = []


def resolve(value):
    if isinstance(value, dict):
        if value.get("scan_enable"):
            return scan_enable
        if "port" in value:
            bterm = block.findBTerm(value["port"])
            if bterm is None or bterm.getNet() is None:
                fail(f"port {value['port']} has no net")
            return bterm.getNet()
        fail(f"unknown connection {value}")
    net = block.findNet(value)
    if net is None:
        if not value.startswith("eco_net_"):
            fail(f"net {value} is not in the database")
        net = odb.dbNet_create(block, value)
    return net


def create(entry):
    master = db.findMaster(entry["master"])
    if master is None:
        fail(f"master {entry['master']} is not in the library")
    if block.findInst(entry["name"]) is not None:
        fail(f"instance {entry['name']} already exists")
    inst = odb.dbInst_create(block, master, entry["name"])
    for pin, value in entry["pins"].items():
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"{entry['master']} has no pin {pin}")
        net = resolve(value)
        iterm.connect(net)
        changed_nets.add(net.getName())
    created.append(inst)
    return inst


# create the new flops and cells
for entry in plan["new_registers"]:
    create(entry)
for entry in plan["new_cells"]:
    create(entry)
print(f"eco_apply: created {len(created)} instances", flush=True)

# move pins of changed elements onto their new cones
for entry in plan["reconnections"]:
    inst = block.findInst(entry["instance"])
    if inst is None:
        fail(f"instance {entry['instance']} is not in the database")
    iterm = inst.findITerm(entry["pin"])
    if iterm is None:
        fail(f"{entry['instance']} has no pin {entry['pin']}")
    old = iterm.getNet()
    if old is not None:
        changed_nets.add(old.getName())
        iterm.disconnect()
    net = resolve(entry["net"])
    iterm.connect(net)
    changed_nets.add(net.getName())
print(f"eco_apply: moved {len(plan['reconnections'])} pins", flush=True)


# place new cells at the mean of their neighbours, new cells once they have a place
def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


created_names = {inst.getName() for inst in created}
placed = set()
pending = list(created)
while pending:
    waiting = []
    for inst in pending:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            others = [other.getInst() for other in net.getITerms() if other.getInst().getId() != inst.getId()]
            if len(others) > CROWDED_NET:
                continue
            for other in others:
                if other.getName() in created_names and other.getName() not in placed:
                    continue
                points.append(centre(other))
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    box = pin.getBBox()
                    points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
        if not points:
            waiting.append(inst)
            continue
        x = sum(point[0] for point in points) // len(points)
        y = sum(point[1] for point in points) // len(points)
        master = inst.getMaster()
        inst.setLocation(x - master.getWidth() // 2, y - master.getHeight() // 2)
        inst.setPlacementStatus("PLACED")
        placed.add(inst.getName())
    if len(waiting) == len(pending):
        fail(f"{len(waiting)} new cells connect to nothing with a place, such as {waiting[0].getName()}")
    pending = waiting
print(f"eco_apply: placed {len(placed)} instances", flush=True)


# sweep instances whose outputs drive nothing
def sweepable(inst):
    master = inst.getMaster()
    if master.getType() != "CORE" or master.getName().startswith(KEPT_PREFIXES):
        return False
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() == "CLOCK":
            return False
    return True


def drives_nothing(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if not outputs:
        return False
    for iterm in outputs:
        net = iterm.getNet()
        if net is None:
            continue
        if len(list(net.getBTerms())) > 0:
            return False
        if any(other.getInst().getId() != inst.getId() for other in net.getITerms()):
            return False
    return True


removed = []
work = [inst.getName() for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
while work:
    inst = block.findInst(work.pop())
    if inst is None or not sweepable(inst) or not drives_nothing(inst):
        continue
    inputs = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        changed_nets.add(net.getName())
        if not iterm.isOutputSignal():
            inputs.append(net)
    removed.append({"name": inst.getName(), "master": inst.getMaster().getName()})
    odb.dbInst_destroy(inst)
    for net in inputs:
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                work.append(iterm.getInst().getName())
print(f"eco_apply: removed {len(removed)} instances", flush=True)

# drop nets left without pins
dropped = []
for name in sorted(changed_nets):
    net = block.findNet(name)
    if net is not None and not list(net.getITerms()) and not list(net.getBTerms()):
        dropped.append(name)
        odb.dbNet_destroy(net)

odb.write_db(db, target)
print(f"eco_apply: wrote {target}", flush=True)

added = Counter(inst.getMaster().getName() for inst in created)
report = {
    "plan": plan_path,
    "from": source,
    "to": target,
    "changed_registers": plan["changed"],
    "new_registers": [entry["name"] for entry in plan["new_registers"]],
    "cells_added": dict(sorted(added.items())),
    "cells_added_total": sum(added.values()),
    "cells_removed": removed,
    "cells_removed_by_master": dict(sorted(Counter(entry["master"] for entry in removed).items())),
    "cells_removed_total": len(removed),
    "nets_changed": sorted(changed_nets),
    "nets_dropped": dropped,
}
with open(report_path, "w") as stream:
    json.dump(report, stream, indent=1)
print(f"eco_apply: {report['cells_added_total']} cells added, {len(removed)} removed, "
      f"{len(changed_nets)} nets changed, {len(dropped)} dropped; report in {report_path}", flush=True)
