#!/usr/bin/env python3
"""Record of a functional change made by the ECO script on a routed level.

Compares the cells of the parent's and the revision's DEFs (fill cells left
out): added, removed, moved and resized. Adds the mask layers that the change
altered (scripts/masks_changed.py), the changed registers' setup and hold
slack at slow and fast, and the worst setup and hold paths of the revision.
A missing input or a report without its path is an error (exit 1), never an
empty record.

usage: eco_change_record.py --base BASE.def --revision REVISION.def --masks MASKS.txt
           --registers PATTERN --timing DIR [--out FILE]
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_change_record import fail, masks, worst_path  # noqa: E402

FILL = re.compile(r"sg13g2_(fill|decap)_")
LISTED = 20


def cells(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        fail("%s has no COMPONENTS section" % path)
    result = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or FILL.match(words[2]):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        result[words[1]] = (words[2], place.groups() if place else None)
    return result


def names(found, table):
    shown = ", ".join("%s %s" % (name.replace("\\", ""), table[name][0]) for name in sorted(found)[:LISTED])
    return shown + (", ..." if len(found) > LISTED else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--masks", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    base = cells(args.base)
    revision = cells(args.revision)
    added = set(revision) - set(base)
    removed = set(base) - set(revision)
    kept = set(base) & set(revision)
    moved = {name for name in kept if base[name][1] != revision[name][1]}
    resized = {name for name in kept if base[name][0] != revision[name][0]}
    layers, signal, special, components = masks(args.masks)

    lines = []
    lines.append("cells without fill: %d in the parent, %d in the revision; added %d, removed %d, moved %d, resized %d"
                 % (len(base), len(revision), len(added), len(removed), len(moved), len(resized)))
    for title, found, table in (("added", added, revision), ("removed", removed, base),
                                ("moved", moved, revision), ("resized", resized, revision)):
        if found:
            lines.append("  %s: %s" % (title, names(found, table)))
    lines.append("masks altered: %s%s" % (" ".join(layers) if layers else "none",
                                         ", and the front-end masks (%d component entries differ, fill included)"
                                         % components if components else ""))
    lines.append("nets rerouted: %d signal, %d special" % (signal, special))

    lines.append("changed registers (%s):" % args.registers)
    for kind, check in (("setup", "setup"), ("hold", "hold")):
        for corner in ("slow", "fast"):
            path = os.path.join(args.timing, "eco_register_%s_%s.rpt" % (check, corner))
            start, end, found_corner, slack, state = worst_path(path, kind)
            if found_corner != corner:
                fail("%s is timed at %s, not %s" % (path, found_corner, corner))
            lines.append("  %s at %s: %+.3f ns (%s), %s -> %s" % (kind, corner, slack, state, start, end))
    for kind in ("setup", "hold"):
        start, end, corner, slack, state = worst_path(os.path.join(args.timing, "eco_worst_%s.rpt" % kind), kind)
        lines.append("worst %s: %+.3f ns (%s) at %s, %s -> %s" % (kind, slack, state, corner, start, end))

    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
