#!/usr/bin/env python3
# usage: congestion_summary.py REPORT [NAME:X0,Y0,X1,Y1 ...] (boxes in um)
# sums the global router's congestion report over the whole die and over each named box

import re
import sys


def main():
    report = sys.argv[1]
    boxes = []
    for argument in sys.argv[2:]:
        name, corners = argument.split(":")
        boxes.append((name, [float(value) for value in corners.split(",")]))

    text = open(report).read()
    entries = text.split("violation type:")[1:]
    pattern = re.compile(
        r"^\s*(\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+).*?"
        r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)",
        re.S,
    )
    totals = {"whole die": [0, 0, 0]}
    for name, _ in boxes:
        totals[name] = [0, 0, 0]
    for entry in entries:
        match = pattern.match(entry)
        if not match:
            sys.exit(f"{report}: unparsed entry: {entry[:120]!r}")
        direction = 0 if match.group(1) == "Horizontal" else 1
        excess = int(match.group(4))
        x0, y0, x1, y1 = (float(value) for value in match.groups()[4:])
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        selected = ["whole die"] + [
            name for name, (bx0, by0, bx1, by1) in boxes if bx0 <= centre_x <= bx1 and by0 <= centre_y <= by1
        ]
        for name in selected:
            totals[name][direction] += excess
            totals[name][2] += 1

    print(f"{report}: {len(entries)} entries over the adjusted capacity, excess in tracks")
    print(f"{'area':32s} {'entries':>7s} {'horizontal':>11s} {'vertical':>9s}")
    for name, (horizontal, vertical, count) in totals.items():
        print(f"{name:32s} {count:7d} {horizontal:11d} {vertical:9d}")


if __name__ == "__main__":
    main()
