# Floorplan geometry of a placed or routed odb as JSON, for layout_picture.py
#   openroad -threads 2 -python -exit flow/scripts/layout_picture_dump.py ODB JSON
import json
import os
import sys

import odb

DENSITY_BIN = 2.16

if len(sys.argv) != 3:
    sys.exit("usage: layout_picture_dump.py ODB JSON")
odb_path, json_path = sys.argv[1:]

# Database
if not os.path.isfile(odb_path):
    sys.exit(f"layout_picture_dump: no database at {odb_path}")
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    sys.exit(f"layout_picture_dump: {odb_path} holds no block")
um = 1.0 / block.getDbUnitsPerMicron()


def box_um(rect):
    return [round(value * um, 3) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())]


die = box_um(block.getDieArea())

# Macros and the cell density grid
macros = []
columns = int((die[2] - die[0]) / DENSITY_BIN) + 1
rows = int((die[3] - die[1]) / DENSITY_BIN) + 1
cell_area = [0.0] * (columns * rows)
cell_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        pin_boxes = [box_um(iterm.getBBox()) for iterm in inst.getITerms()
                     if iterm.getSigType() not in ("POWER", "GROUND")]
        pin_box = None
        if pin_boxes:
            pin_box = [min(b[0] for b in pin_boxes), min(b[1] for b in pin_boxes),
                       max(b[2] for b in pin_boxes), max(b[3] for b in pin_boxes)]
        macros.append({
            "name": inst.getName(),
            "box": box_um(inst.getBBox()),
            "pins": pin_box,
        })
        continue
    if master.getType() != "CORE" or not inst.isPlaced():
        continue
    box = inst.getBBox()
    x = ((box.xMin() + box.xMax()) / 2) * um - die[0]
    y = ((box.yMin() + box.yMax()) / 2) * um - die[1]
    column = min(columns - 1, max(0, int(x / DENSITY_BIN)))
    row = min(rows - 1, max(0, int(y / DENSITY_BIN)))
    cell_area[row * columns + column] += box.getDX() * box.getDY() * um * um
    cell_count += 1

if not macros:
    sys.exit(f"layout_picture_dump: no macro in {odb_path}")


# Clock nets: routed wires as centre lines, or flight lines from the driver to every sink
# where the net has no wire yet. Nets that reach a clock pin (flop, gater, macro) are leaves.
# An unrouted net with more than FAN_LIMIT sinks is an ideal clock before CTS, and its fan of
# lines would hide the whole core, so it is only counted.
FAN_LIMIT = 64


def iterm_xy(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    return [x * um, y * um]


def bterm_xy(bterm):
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        return [(box.xMin() + box.xMax()) / 2 * um, (box.yMin() + box.yMax()) / 2 * um]
    return None


def wire_lines(wire):
    lines = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            rect = shape.shape
            if rect.isVia():
                continue
            x0, y0, x1, y1 = box_um(rect)
            if x1 - x0 > y1 - y0:
                lines.append([x0, (y0 + y1) / 2, x1, (y0 + y1) / 2])
            else:
                lines.append([(x0 + x1) / 2, y0, (x0 + x1) / 2, y1])
    return lines


trunk = []
leaf = []
clock_nets = 0
routed_clock_nets = 0
undrawn_clock_nets = 0
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    clock_nets += 1
    driver = None
    sinks = []
    reaches_clock_pin = False
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm_xy(iterm)
        elif iterm.isInputSignal():
            sinks.append(iterm_xy(iterm))
            reaches_clock_pin |= iterm.getMTerm().getSigType() == "CLOCK"
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            driver = bterm_xy(bterm)
    lines = wire_lines(net.getWire()) if net.getWire() else []
    if lines:
        routed_clock_nets += 1
    elif driver is not None and len(sinks) <= FAN_LIMIT:
        lines = [driver + sink for sink in sinks]
    else:
        undrawn_clock_nets += 1
        continue
    (leaf if reaches_clock_pin else trunk).extend([round(v, 3) for v in line] for line in lines)

# Ports
pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        if bpin.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        pins.append({"name": bterm.getName(), "box": box_um(bpin.getBBox())})

picture = {
    "design": block.getName(),
    "odb": os.path.abspath(odb_path),
    "die": die,
    "macros": macros,
    "cells": cell_count,
    "density": {
        "bin": DENSITY_BIN,
        "columns": columns,
        "rows": rows,
        "values": [round(area / (DENSITY_BIN * DENSITY_BIN), 3) for area in cell_area],
    },
    "clock_nets": clock_nets,
    "routed_clock_nets": routed_clock_nets,
    "undrawn_clock_nets": undrawn_clock_nets,
    "clock_trunk": trunk,
    "clock_leaf": leaf,
    "pins": pins,
}
with open(json_path, "w") as out:
    json.dump(picture, out)
print(f"layout_picture_dump: {len(macros)} macros, {cell_count} cells, {clock_nets} clock nets "
      f"({routed_clock_nets} routed, {undrawn_clock_nets} not drawn, {len(trunk)} tree and "
      f"{len(leaf)} leaf lines), {len(pins)} pins")
