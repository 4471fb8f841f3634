#!/usr/bin/env python3
"""Report of the strict antenna count (scripts/antenna_strict.sh).

Reads the report database that the kit's antenna deck, in its stricter run-time copy, writes, and
gives one line for each gate that it marks: the layer at which the cumulative ratio is highest,
that ratio and the rule's limit. Where a final DEF and the LEFs are given, the line also names the
cell whose outline holds the gate (an SRAM's gates lie inside the macro).

A gate fails when a cumulative metal ratio (Ant.b) exceeds STAND times the limit; one between the
limit and that is listed as standing. Any other marker fails, as does an item without the values
that its rule needs, an unknown rule, or a database that cannot be read.

usage: antenna_report.py LYRDB [--def DEF --lef LEF ...] [--stand 1.1]
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUM = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def_cells(path, sizes):
    """Each placed cell as (name, master, x0, y0, x1, y1) in um."""
    cells = []
    units = None
    in_components = False
    text = open(path).read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not match:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    units = float(match.group(1))
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"{path}: no COMPONENTS section")
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            continue
        if master not in sizes:
            fail(f"{path}: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(place.group(1)) / units, int(place.group(2)) / units
        cells.append((name.replace("\\", ""), master, x0, y0, x0 + width, y0 + height))
    if not cells:
        fail(f"{path}: no placed cells")
    return cells


def cell_at(cells, x, y):
    for name, master, x0, y0, x1, y1 in cells:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"{name} ({master})"
    return "no cell"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lyrdb")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stand", type=float, default=1.1)
    args = parser.parse_args()

    try:
        root = ET.parse(args.lyrdb).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {args.lyrdb}: {error}")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        if name is None:
            continue
        match = re.search(r"=\s*(\d+(?:\.\d+)?)\.?\s*$", description)
        limits[name] = float(match.group(1)) if match else None
    items = root.find("items")
    if items is None:
        fail(f"{args.lyrdb}: no items section")

    cells = read_def_cells(args.def_file, read_lef_sizes(args.lef)) if args.def_file else []

    gates = {}
    others = []
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\]\s+float:\s+(\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon: ", "box: ")):
                polygon = text
            else:
                fail(f"{category}: unparsed value '{text}'")
        if polygon is None:
            fail(f"{category}: an item without a shape")
        points = [tuple(map(float, p.split(","))) for p in re.findall(r"-?[\d.]+,-?[\d.]+", polygon)]
        if not points:
            fail(f"{category}: unparsed shape '{polygon}'")
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        match = re.match(r"Ant\.b_(\w+)$", category)
        if match and match.group(1) in METAL_SUM:
            key = METAL_SUM[match.group(1)]
            if key not in values:
                fail(f"{category} at ({x:.2f}, {y:.2f}): no value {key}")
            limit = limits.get(category)
            if not limit:
                fail(f"{category}: no limit in its description")
            gate = gates.setdefault(polygon, {"x": x, "y": y, "ratio": -1.0, "layer": None, "limit": limit})
            if values[key] > gate["ratio"]:
                gate.update(ratio=values[key], layer=match.group(1))
        else:
            others.append(f"{category} at ({x:.2f}, {y:.2f})")

    over = []
    standing = []
    for gate in sorted(gates.values(), key=lambda g: -g["ratio"]):
        where = f"({gate['x']:.2f}, {gate['y']:.2f})"
        if cells:
            where += f" in {cell_at(cells, gate['x'], gate['y'])}"
        line = f"gate at {where}: {gate['ratio']:.1f} on {gate['layer']}, against {gate['limit']:.0f}"
        if gate["ratio"] > args.stand * gate["limit"]:
            over.append(line)
        else:
            standing.append(line)
    for line in over:
        print(f"FAIL over {args.stand:.2f} times the limit: {line}")
    for line in standing:
        print(f"stands (within {args.stand:.2f} times the limit): {line}")
    for line in others:
        print(f"FAIL other antenna marker: {line}")
    print(f"strict antenna count: {len(over)} gates over {args.stand:.2f} times the limit, "
          f"{len(standing)} standing within it, {len(others)} other markers")
    if over or others:
        print("antenna (strict count): FAIL")
        sys.exit(1)
    print("antenna (strict count): PASS")


if __name__ == "__main__":
    main()
