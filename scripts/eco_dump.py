# Database dump for the ECO planner

import json
import os
import sys

import odb

source = os.environ["ECO_FROM"]
target = os.environ["ECO_DUMP"]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
print(f"eco_dump: read {source}", flush=True)

# record signal instances
instances = {}
skipped = 0
for inst in block.getInsts():
    master = inst.getMaster()
    pins = {}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        pins[iterm.getMTerm().getName()] = [net.getName() if net else None, iterm.getIoType()]
    if not pins:
        skipped += 1
        continue
    x, y = inst.getLocation()
    instances[inst.getName()] = {
        "master": master.getName(),
        "type": master.getType(),
        "location": [x, y],
        "status": inst.getPlacementStatus(),
        "pins": pins,
    }

# record ports and their nets
ports = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    ports[bterm.getName()] = [net.getName() if net else None, bterm.getIoType()]

nets = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    nets[net.getName()] = net.getSigType()

with open(target, "w") as stream:
    json.dump({"source": source, "instances": instances, "ports": ports, "nets": nets}, stream)
print(f"eco_dump: {len(instances)} instances ({skipped} without signal pins left out), "
      f"{len(ports)} ports, {len(nets)} nets in {target}", flush=True)
