#!/usr/bin/env python3
"""Compare the wiring of two DEF files of the block after a metal-only change."""

import argparse
import hashlib
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def cut_layer(via):
    match = re.match(r"^(Top)?[Vv]ia(\d)", via)
    if not match:
        return via
    if match.group(1):
        return "TopVia" + match.group(2)
    level = int(match.group(2))
    return "Via%d" % level if level <= 4 else "TopVia%d" % (level - 4)


def add_lengths(statement, lengths, vias):
    """Wire length in DBU per layer and vias per cut layer of one routing statement."""
    tokens = statement.split()
    if not tokens:
        return
    layer = tokens[0]
    rest = " ".join(tokens[1:])
    rest = re.sub(r"RECT\s*\([^)]*\)", " ", rest)
    rest = re.sub(r"VIRTUAL\s*\([^)]*\)", " ", rest)
    previous = None
    position = 0
    for match in POINT.finditer(rest):
        x, y = match.group(1), match.group(2)
        if previous is not None:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            lengths[layer] = lengths.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
        else:
            x, y = int(x), int(y)
        previous = (x, y)
        position = match.end()
    tail = rest[position:].split()
    for token in tail:
        if token not in ("+", "MASK") and not token.isdigit() and token not in ("TAPER",):
            vias[cut_layer(token)] = vias.get(cut_layer(token), 0) + 1


def read_def(path):
    """Components, pins and special nets as digests; for each net its connections, its wiring
    digest, and the design's length per layer and via count per cut layer."""
    design = {"nets": {}, "lengths": {}, "vias": {}, "net_lengths": {}}
    section = None
    digests = {"COMPONENTS": hashlib.md5(), "PINS": hashlib.md5(), "SPECIALNETS": hashlib.md5()}
    special_nets = {}
    special_name = None
    net_name = None
    net_text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                        break
                continue
            if stripped == "END " + section:
                section = None
                continue
            if section in digests:
                digests[section].update(line.encode())
                if section == "SPECIALNETS":
                    if stripped.startswith("- "):
                        special_name = stripped.split()[1]
                        special_nets[special_name] = hashlib.md5()
                    if special_name:
                        special_nets[special_name].update(line.encode())
                continue
            if section == "NETS":
                if stripped.startswith("- ") and net_name is None:
                    net_name = stripped.split()[1]
                    net_text = []
                net_text.append(stripped)
                if stripped.endswith(";"):
                    add_net(design, net_name, " ".join(net_text))
                    net_name = None
    for name, digest in digests.items():
        design[name] = digest.hexdigest()
    design["special_nets"] = {name: digest.hexdigest() for name, digest in special_nets.items()}
    return design


def add_net(design, name, text):
    text = text.rstrip(";").strip()
    parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s", text, maxsplit=1)
    header = parts[0]
    wiring = parts[1] if len(parts) > 1 else ""
    connections = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.split("+")[0])))
    lengths = {}
    vias = {}
    if wiring:
        for statement in re.split(r"\bNEW\b", wiring):
            statement = re.sub(r"\+\s*(SHAPE|USE|WEIGHT|SOURCE|PROPERTY|NONDEFAULTRULE)\b.*$", "", statement)
            add_lengths(statement, lengths, vias)
    for layer, length in lengths.items():
        design["lengths"][layer] = design["lengths"].get(layer, 0) + length
    for layer, count in vias.items():
        design["vias"][layer] = design["vias"].get(layer, 0) + count
    design["nets"][name] = (connections, hashlib.md5(wiring.encode()).hexdigest())
    design["net_lengths"][name] = sum(lengths.values())


def layer_order(name):
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
             "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
    return order.index(name) if name in order else len(order)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("result", help="DEF after the change")
    parser.add_argument("nets", help="file of the changed net names, one a line")
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    start = read_def(args.start)
    result = read_def(args.result)
    failures = []

    # Length per layer
    print("%-10s %14s %14s %12s" % ("layer", "start (um)", "result (um)", "change (um)"))
    for layer in sorted(set(start["lengths"]) | set(result["lengths"]), key=layer_order):
        before = start["lengths"].get(layer, 0) / 1000.0
        after = result["lengths"].get(layer, 0) / 1000.0
        print("%-10s %14.2f %14.2f %12.2f" % (layer, before, after, after - before))
    print("%-10s %14s %14s %12s" % ("cut layer", "start vias", "result vias", "change"))
    for layer in sorted(set(start["vias"]) | set(result["vias"]), key=layer_order):
        before = start["vias"].get(layer, 0)
        after = result["vias"].get(layer, 0)
        print("%-10s %14d %14d %12d" % (layer, before, after, after - before))

    # Nets whose wiring or pins differ
    names = sorted(set(start["nets"]) | set(result["nets"]))
    differing = []
    for name in names:
        before = start["nets"].get(name)
        after = result["nets"].get(name)
        if before == after:
            continue
        if before is None:
            what = "new net"
        elif after is None:
            what = "removed net"
        else:
            what = " and ".join(kind for kind, index in (("pins", 0), ("wiring", 1)) if before[index] != after[index])
        length_before = start["net_lengths"].get(name, 0) / 1000.0
        length_after = result["net_lengths"].get(name, 0) / 1000.0
        listed = name in changed
        differing.append(name)
        print("%s %s: %s, %.2f um before, %.2f um after" % ("changed" if listed else "UNLISTED", name, what,
                                                          length_before, length_after))
        if not listed:
            failures.append("net %s differs (%s) and is not listed" % (name, what))
    print("nets that differ: %d of %d, listed as changed: %d" % (len(differing), len(names), len(changed)))
    for name in sorted(changed - set(differing)):
        print("listed net %s is the same in both" % name)

    # Special wiring, cells and pins
    special = sorted(name for name in set(start["special_nets"]) | set(result["special_nets"])
                     if start["special_nets"].get(name) != result["special_nets"].get(name))
    for name in special:
        failures.append("special net %s differs" % name)
    if start["SPECIALNETS"] != result["SPECIALNETS"] and not special:
        failures.append("the special nets section differs")
    if start["COMPONENTS"] != result["COMPONENTS"]:
        failures.append("cells differ (added, moved or resized)")
    if start["PINS"] != result["PINS"]:
        failures.append("block pins differ")
    print("special nets: %s, cells: %s, block pins: %s" % (
        "same" if start["SPECIALNETS"] == result["SPECIALNETS"] else "DIFFER",
        "same" if start["COMPONENTS"] == result["COMPONENTS"] else "DIFFER",
        "same" if start["PINS"] == result["PINS"] else "DIFFER"))

    if failures:
        for failure in failures:
            print("FAIL: " + failure)
        return 1
    print("PASS: only the listed nets differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
