# Routed length of every signal net on each routing layer, and its count of vias, from a routed
# database. Run by OpenROAD's Python: openroad -python -no_init -no_splash scripts/rc_lengths.py DB OUT
# Writes one line a net: name, um on Metal2 to Metal5, vias. The input of scripts/rc_fit.py.
import sys
import odb

if len(sys.argv) != 3:
    sys.exit("usage: rc_lengths.py ROUTED_DB OUT")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
layers = ["Metal2", "Metal3", "Metal4", "Metal5"]
routed = 0
with open(sys.argv[2], "w") as out:
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = dict((layer, 0.0) for layer in layers)
        vias = 0
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    vias += 1
                    continue
                layer = box.getTechLayer().getName()
                if layer in lengths:
                    lengths[layer] += max(box.xMax() - box.xMin(), box.yMax() - box.yMin()) / 1000.0
        routed += 1
        out.write("%s %s %d\n" % (net.getName(), " ".join("%.2f" % lengths[layer] for layer in layers), vias))
if routed == 0:
    sys.exit("%s has no routed signal nets" % sys.argv[1])
print("rc_lengths: %d routed nets" % routed)
