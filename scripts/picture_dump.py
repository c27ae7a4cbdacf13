"""Layout dump for the pictures"""
import json
import os

import odb

# Read the database
# scripts/picture.py runs this under openroad -python and names the files in the environment.
database = os.environ["IME_PICTURE_ODB"]
dump = os.environ["IME_PICTURE_DUMP"]
print(f"picture_dump: reading {database}", flush=True)
session = odb.dbDatabase.create()
odb.read_db(session, database)
block = session.getChip().getBlock()
scale = 1.0 / block.getDbUnitsPerMicron()


def microns(box):
    return [box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale]


die = block.getDieArea()

# Sort the instances into macros and cells
# Fillers and decaps are left out, since they cover every gap of a finished layout.
macros = []
cells = []
unplaced = 0
for instance in block.getInsts():
    master = instance.getMaster()
    name = instance.getName()
    if master.isBlock():
        macros.append({"name": name, "master": master.getName(), "box": microns(instance.getBBox())})
        continue
    if master.getType() == "CORE_SPACER":
        continue
    if not instance.isPlaced():
        unplaced += 1
        continue
    top = name.split("/")[0].replace("\\", "")
    cells.append([top, master.getName()] + microns(instance.getBBox()))

# Collect the signal pins
pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            pins.append([bterm.getName(), box.getTechLayer().getName()] + microns(box))

# Collect the routed segments of the signal nets
# Vias are left out. The segments are kept in database units to keep the file small.
wires = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            wires.setdefault(layer, []).append([shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()])

# Write the dump
with open(dump, "w") as output:
    json.dump({"database": database, "dbu": block.getDbUnitsPerMicron(), "die": microns(die), "macros": macros,
               "cells": cells, "unplaced": unplaced, "pins": pins, "wires": wires}, output)
print(f"picture_dump: {len(macros)} macros, {len(cells)} cells ({unplaced} unplaced), {len(pins)} pin shapes, "
      f"{sum(len(shapes) for shapes in wires.values())} wire segments", flush=True)
print(f"picture_dump: wrote {dump}", flush=True)
