#!/usr/bin/env python3
"""Wire resistance and capacitance per layer, fitted to an extraction.

usage: rc_fit.py SPEF LENGTHS [ESTIMATE_SPEF SCALE]

SPEF is the flow's own extraction of a routed database (nominal C_UNIT), LENGTHS the output of
scripts/rc_lengths.py on the same database. Each net of more than 5 um gives one equation: its total
capacitance (and the sum of its resistors) against its length on Metal2 to Metal5 and its vias. The
least-squares solution is printed per layer, with the length-weighted means that an estimate before
routing uses. With ESTIMATE_SPEF (estimate_parasitics -spef_file at one corner) and that corner's
capacitance SCALE, each range of estimated net capacitance is compared with the extraction.
The figures in flow/settings.tcl came from this script on run r10's routed database.
"""
import sys
import numpy as np


def read_spef(path):
    names, caps, resistance = {}, {}, {}
    unit = None
    in_map = False
    current = section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                current = names.get(fields[1], fields[1]).replace("\\", "")
                caps[current] = float(fields[2]) * unit
                resistance[current] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
            elif current and section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance[current] += float(fields[3])
    if unit is None or not caps:
        sys.exit("%s: no C_UNIT line or no nets" % path)
    return caps, resistance


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    caps, resistance = read_spef(sys.argv[1])
    rows, cap, res = [], [], []
    for line in open(sys.argv[2]):
        fields = line.split()
        if len(fields) != 6:
            sys.exit("%s: unparsed line: %s" % (sys.argv[2], line.strip()))
        name = fields[0].replace("\\", "")
        lengths = [float(x) for x in fields[1:5]]
        if name not in caps or sum(lengths) < 5:
            continue
        rows.append(lengths + [int(fields[5])])
        cap.append(caps[name])
        res.append(resistance[name])
    if len(rows) < 100:
        sys.exit("only %d nets matched between the SPEF and the lengths" % len(rows))
    x = np.array(rows)
    c_fit = np.linalg.lstsq(x, np.array(cap), rcond=None)[0]
    r_fit = np.linalg.lstsq(x, np.array(res), rcond=None)[0]
    print("nets fitted: %d" % len(rows))
    for i, layer in enumerate(["Metal2", "Metal3", "Metal4", "Metal5"]):
        print("%s: %.3f fF/um, %.3f ohm/um" % (layer, c_fit[i] * 1e3, r_fit[i]))
    print("via: %.3f fF, %.2f ohm" % (c_fit[4] * 1e3, r_fit[4]))
    total = x[:, :4].sum(0)
    vias_per_um = x[:, 4].sum() / total.sum()
    mean_c = (c_fit[:4] * total).sum() / total.sum() + c_fit[4] * vias_per_um
    mean_r = (r_fit[:4] * total).sum() / total.sum() + r_fit[4] * vias_per_um
    print("mean over the routed length, vias included: %.3f fF/um, %.2f ohm/um (%.3f vias/um)"
          % (mean_c * 1e3, mean_r, vias_per_um))
    if len(sys.argv) == 5:
        estimate, _ = read_spef(sys.argv[3])
        scale = float(sys.argv[4])
        names = [n for n in estimate if n in caps]
        est = np.array([estimate[n] for n in names])
        ext = np.array([caps[n] for n in names]) * scale
        for low, high in [(0, 5), (5, 10), (10, 20), (20, 50), (50, 100), (100, 1000)]:
            sel = (est >= low * 1e-3) & (est < high * 1e-3)
            if sel.sum():
                ratio = ext[sel] / est[sel]
                print("estimated %d to %d fF: %d nets, extracted/estimated %.2f in total, median %.2f, 90th percentile %.2f"
                      % (low, high, sel.sum(), ext[sel].sum() / est[sel].sum(), np.median(ratio), np.percentile(ratio, 90)))


if __name__ == "__main__":
    main()
