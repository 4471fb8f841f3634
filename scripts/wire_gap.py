# Extracted against estimated wire capacitance, by band: the two files that scripts/wire_gap.tcl
# writes for one build. Nets with under 10 fF of estimated wire are left out, since their pins'
# capacitance outweighs the wire. Bands are read from the macro rows' y spans given on the command
# line (south to north, um).
# usage: wire_gap.py ESTIMATE EXTRACTED ROW_B_Y0 ROW_B_Y1 ROW_A_Y0 ROW_A_Y1 SMALL_Y0 SMALL_Y1
import sys

if len(sys.argv) != 9:
    sys.exit("usage: wire_gap.py ESTIMATE EXTRACTED ROW_B_Y0 ROW_B_Y1 ROW_A_Y0 ROW_A_Y1 SMALL_Y0 SMALL_Y1")


def read(path):
    nets = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit("%s:%d: cannot parse %r" % (path, number, line))
            nets[fields[0]] = (float(fields[1]), float(fields[2]), float(fields[3]))
    if not nets:
        sys.exit("%s holds no nets" % path)
    return nets


estimate = read(sys.argv[1])
extracted = read(sys.argv[2])
edges = [float(value) for value in sys.argv[3:]]
names = ["south", "window row B", "central", "window row A", "lanes", "small row", "north"]


def band(y):
    for index, edge in enumerate(edges):
        if y < edge:
            return names[index]
    return names[-1]


sums = {}
for name, (cap, x, y) in estimate.items():
    if name not in extracted or cap < 0.010:
        continue
    key = band(y)
    total = sums.setdefault(key, [0, 0.0, 0.0])
    total[0] += 1
    total[1] += cap
    total[2] += extracted[name][0]
if not sums:
    sys.exit("no net over 10 fF is in both files")
print("%-13s %6s %10s %10s %7s" % ("band", "nets", "estimate", "extracted", "ratio"))
for name in reversed(names):
    if name in sums:
        count, cap, real = sums[name]
        print("%-13s %6d %8.1f pF %8.1f pF %7.3f" % (name, count, cap, real, real / cap))
