# Routed track use by band and layer, from a routed database: the length of signal wire on each of
# Metal2 to Metal5 in each horizontal strip of the core, over the length of that layer's tracks
# there. Strips are the logic bands between the macro rows' halos, the halos themselves and the
# macro rows. Clock nets count too; supply straps do not.
# Run by OpenROAD's Python: openroad -python -no_init -no_splash scripts/route_use.py DB
import os
import sys
import odb

if len(sys.argv) != 2:
    sys.exit("usage: route_use.py ROUTED_DB")
if not os.path.isfile(sys.argv[1]):
    sys.exit("no database %s" % sys.argv[1])
database = odb.dbDatabase.create()
if database is None or odb.read_db(database, sys.argv[1]) is None:
    sys.exit("cannot read %s" % sys.argv[1])
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
layers = ["Metal2", "Metal3", "Metal4", "Metal5"]
pitch = dict((name, tech.findLayer(name).getPitch() / dbu) for name in layers)
horizontal = dict((name, tech.findLayer(name).getDirection() == "HORIZONTAL") for name in layers)

# Macro rows, south to north, as y spans
spans = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        span = (box.yMin() / dbu, box.yMax() / dbu)
        if span not in spans:
            spans.append(span)
spans.sort()
if len(spans) != 3:
    sys.exit("expected three macro rows, found %d" % len(spans))
names = ["south", "window row B", "central", "window row A", "lanes", "small row", "north"]
edges = [core.yMin() / dbu, spans[0][0], spans[0][1], spans[1][0], spans[1][1], spans[2][0], spans[2][1],
         core.yMax() / dbu]
width = (core.xMax() - core.xMin()) / dbu


def strip(y):
    for index in range(len(names)):
        if edges[index] <= y < edges[index + 1]:
            return index
    return None


def add(use, layer, x0, y0, x1, y1):
    # Splits a wire along y where it crosses strip edges (vertical layers), or books it whole
    if y0 == y1:
        index = strip(y0)
        if index is not None:
            use[(index, layer)] = use.get((index, layer), 0.0) + abs(x1 - x0)
        return
    low, high = sorted((y0, y1))
    for index in range(len(names)):
        part = min(high, edges[index + 1]) - max(low, edges[index])
        if part > 0:
            use[(index, layer)] = use.get((index, layer), 0.0) + part


use = {}
nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    nets += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            if layer not in pitch:
                continue
            if horizontal[layer]:
                y = (box.yMin() + box.yMax()) / 2.0 / dbu
                add(use, layer, box.xMin() / dbu, y, box.xMax() / dbu, y)
            else:
                x = (box.xMin() + box.xMax()) / 2.0 / dbu
                add(use, layer, x, box.yMin() / dbu, x, box.yMax() / dbu)
if nets == 0:
    sys.exit("%s has no routed signal nets" % sys.argv[1])
print("route_use: %d routed nets, core %.1f um wide" % (nets, width))
print("%-13s %7s  %s" % ("strip", "height", "  ".join("%7s" % name for name in layers)))
for index in range(len(names) - 1, -1, -1):
    height = edges[index + 1] - edges[index]
    cells = []
    for layer in layers:
        # Track length in the strip: tracks across it times their length
        if horizontal[layer]:
            tracks = height / pitch[layer] * width
        else:
            tracks = width / pitch[layer] * height
        cells.append("%6.0f%%" % (100.0 * use.get((index, layer), 0.0) / tracks))
    print("%-13s %5.1f um  %s" % (names[index], height, "  ".join(cells)))
