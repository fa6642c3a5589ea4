#!/usr/bin/env python3
"""Add the nets beside the router's violations to the nets it routes again.

usage: route_neighbours.py REPORT NETS_FILE --def DEF [--window UM]

The nets that a violation names are added, and the signal nets whose wiring
in DEF passes within WINDOW um of a violation's box, so that the router may
move the wires that hem a rewired pin in. Clock nets (USE CLOCK) and supply
nets stay held. Exit 0 when nets were added, 1 when none can be added.
"""

import argparse
import re
import sys


def boxes_of(report):
    pattern = re.compile(r"bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)")
    return [tuple(float(v) for v in match.groups()) for match in pattern.finditer(report)]


def wiring(def_path):
    """Signal nets of the DEF with the boxes of their wires and vias, in um."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = re.search(r"^NETS \d+", text, flags=re.M).end()
    end = text.index("END NETS", start)
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    nets = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        if "+ USE CLOCK" in entry or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        shapes = []
        for line in entry.splitlines():
            if "Metal" not in line:
                continue
            body = line.split("RECT")[0]
            points = point.findall(body)
            x = y = None
            coords = []
            for px, py in points:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                coords.append((x / units, y / units))
            if not coords:
                continue
            xs = [c[0] for c in coords]
            ys = [c[1] for c in coords]
            shapes.append((min(xs) - 0.3, min(ys) - 0.3, max(xs) + 0.3, max(ys) + 0.3))
        nets[name] = shapes
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("nets_file")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--window", type=float, default=1.0)
    args = parser.parse_args()

    text = open(args.report).read()
    listed = [line.strip() for line in open(args.nets_file) if line.strip()]
    nets = wiring(args.layout)
    found = []
    for name in re.findall(r"net:(\S+)", text):
        if name in nets and name not in listed and name not in found:
            found.append(name)
    for x0, y0, x1, y1 in boxes_of(text):
        x0, y0, x1, y1 = x0 - args.window, y0 - args.window, x1 + args.window, y1 + args.window
        for name, shapes in sorted(nets.items()):
            if name in listed or name in found:
                continue
            if any(a0 <= x1 and a1 >= x0 and b0 <= y1 and b1 >= y0 for a0, b0, a1, b1 in shapes):
                found.append(name)
    if not found:
        print("no neighbouring net to route again")
        sys.exit(1)
    with open(args.nets_file, "a") as out:
        out.write("\n".join(found) + "\n")
    print("routed again with %d neighbouring nets within %.1f um: %s" % (len(found), args.window, " ".join(found)))


if __name__ == "__main__":
    main()
