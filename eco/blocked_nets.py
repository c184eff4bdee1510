"""Nets whose old wires lie on the new cells of an ECO database.

A new cell legalized into a free row can sit under old met1 wires and vias.
The detailed router then has to move them, and with them left in place it
did not converge. The names of such nets are written, one per line, so that
the route stage removes their wires with those of the touched nets.
"""

import collections
import os
import sys

import odb

GRID = 10000
LAYERS = {"li1", "met1"}

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ECO_ODB"])
block = database.getChip().getBlock()

with open(os.environ["ECO_BASE_CELLS"]) as listing:
    base = dict(line.rstrip("\n").split("\t") for line in listing if line.strip())

# New and resized cells, bucketed on a coarse grid
boxes = collections.defaultdict(list)
cells = 0
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if base.get(inst.getName()) == master:
        continue
    cells += 1
    box = inst.getBBox()
    area = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for x in range(area[0] // GRID, area[2] // GRID + 1):
        for y in range(area[1] // GRID, area[3] // GRID + 1):
            boxes[(x, y)].append(area)


def covers(shape):
    x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
    for x in range(x0 // GRID, x1 // GRID + 1):
        for y in range(y0 // GRID, y1 // GRID + 1):
            for left, bottom, right, top in boxes.get((x, y), ()):
                if x0 < right and x1 > left and y0 < top and y1 > bottom:
                    return True
    return False


blocked = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    found = False
    while not found and paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            layer = piece.layer
            if layer is None or layer.getName() not in LAYERS:
                continue
            if covers(piece.shape.getBox()):
                found = True
                break
    if found:
        blocked.append(net.getName())

with open(os.environ["ECO_BLOCKED_NETS"], "w") as out:
    out.write("".join(name + "\n" for name in sorted(blocked)))
print(f"{len(blocked)} nets with li1 or met1 wires on {cells} new or resized cells", file=sys.stderr)
