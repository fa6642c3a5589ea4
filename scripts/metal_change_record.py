#!/usr/bin/env python3
"""Record of a metal-only change on a spare base, for the run record.

Reads the mask report of scripts/masks_changed.py, the spare mapping's JSON
report and the timing reports through the new logic, and writes:
  - the mask layers that the change altered, and nets rerouted;
  - spares used of each kind, and spares left in the room set and on the grid;
  - the shift length of each scan chain after the change;
  - the worst setup and hold paths through the new logic;
  - the room set against the patch mapped onto the spare mix alone, and
    against the spares that the mapping took: at least 30% more of each kind,
    else the record fails.

A missing input, a report without its section or a line that does not parse
is an error (exit 1), never an empty record.

With --nets, --antenna and --diodes it also lists each changed net with its
antenna result: the held route's check of the changed nets, and the diode
step's verdict.

usage: metal_change_record.py --masks MASKS.txt --map spare_map.json
           --setup SETUP.rpt --hold HOLD.rpt [--nets NETS.txt --antenna ANTENNAS.rpt
           --diodes DIODES.log] [--out FILE]
"""
import argparse
import json
import re
import sys


def fail(message):
    sys.exit("metal change record: " + message)


def masks(path):
    text = open(path).read()
    altered = re.search(r"^masks altered: (.*)$", text, re.M)
    rerouted = re.search(r"^nets rerouted: (\d+) signal, (\d+) special$", text, re.M)
    components = re.search(r"^components: (\d+) in the base, (\d+) in the revision, (\d+) entries differ",
                           text, re.M)
    if not (altered and rerouted and components):
        fail("%s lacks the masks, nets or components line" % path)
    return altered.group(1).split(), int(rerouted.group(1)), int(rerouted.group(2)), int(components.group(3))


def worst_path(path, kind):
    text = open(path).read()
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    corner = re.search(r"^Corner: (\S+)", text, re.M)
    slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not (start and end and corner and slack):
        fail("%s holds no %s path with start, end, corner and slack" % (path, kind))
    return start.group(1), end.group(1), corner.group(1), float(slack.group(1)), slack.group(2)


def antenna_results(nets_path, report_path, diodes_path):
    """Lines of each changed net with its antenna result."""
    names = [line.strip() for line in open(nets_path) if line.strip()]
    if not names:
        fail("%s names no net" % nets_path)
    worst = {}
    net = None
    ratio = None
    for line in open(report_path):
        text = line.strip()
        if text.startswith("Net:"):
            net = text.split()[1]
        elif text.startswith("Required ratio:") and "VIOLATED" in text and net:
            required = float(text.split()[2])
            if ratio is not None and (net not in worst or ratio / required > worst[net][0] / worst[net][1]):
                worst[net] = (ratio, required)
        elif "ratio:" in text and not text.startswith("Required"):
            ratio = float(text.split(":")[1])
    verdict = [line.strip() for line in open(diodes_path) if line.startswith("antenna:")]
    if len(verdict) != 1:
        fail("%s holds no verdict of the diode step" % diodes_path)
    unknown = sorted(set(worst) - set(names))
    if unknown:
        fail("%s names nets that were not changed: %s" % (report_path, ", ".join(unknown)))
    lines = ["changed nets and their antennas: %d nets, %d failing after the held route; diode step: %s"
             % (len(names), len(worst), verdict[0])]
    for name in names:
        if name in worst:
            lines.append("  %s: ratio %.2f against %.2f" % (name, worst[name][0], worst[name][1]))
        else:
            lines.append("  %s: no fault" % name)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--masks", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--nets")
    parser.add_argument("--antenna")
    parser.add_argument("--diodes")
    parser.add_argument("--out")
    args = parser.parse_args()
    detail = [args.nets, args.antenna, args.diodes]
    if any(detail) and not all(detail):
        fail("--nets, --antenna and --diodes go together")

    layers, signal, special, components = masks(args.masks)
    report = json.load(open(args.map))
    for key in ("needed", "slots", "used", "left", "chain_lengths", "nets_changed"):
        if key not in report:
            fail("%s has no %s" % (args.map, key))
    lines = []
    lines.append("masks altered: %s" % (" ".join(layers) if layers else "none"))
    lines.append("components changed: %d" % components)
    lines.append("nets rerouted: %d signal, %d special (%d nets changed by the edits)"
                 % (signal, special, report["nets_changed"]))
    kinds = sorted(set(report["used"]) | set(report["left"]))
    lines.append("spares used and left, by kind (used room/grid/reused; left room/grid):")
    for kind in kinds:
        used = report["used"].get(kind, {})
        left = report["left"].get(kind, {})
        lines.append("  %-6s used %3d/%3d/%3d  left %3d/%3d" % (
            kind, used.get("room", 0), used.get("grid", 0), used.get("reused", 0),
            left.get("room", 0), left.get("grid", 0)))
    lines.append("chain lengths: %s" % ", ".join(
        "%s: %d" % (chain, length) for chain, length in sorted(report["chain_lengths"].items(),
                                                               key=lambda item: int(item[0]))))
    if args.nets:
        lines.extend(antenna_results(args.nets, args.antenna, args.diodes))
    for kind, path in (("setup", args.setup), ("hold", args.hold)):
        start, end, corner, slack, state = worst_path(path, kind)
        lines.append("worst %s through the new logic: %+.3f ns (%s) at %s, %s -> %s"
                     % (kind, slack, state, corner, start, end))
    short = []
    room_line = []
    # a kind's need: the patch on the spare mix alone, or what the mapping
    # took of it from the spares (the buffers), whichever is more
    needs = dict(report["needed"])
    for kind, used in report["used"].items():
        needs[kind] = max(needs.get(kind, 0), used.get("room", 0) + used.get("grid", 0))
    for kind, needed in sorted(needs.items()):
        if needed == 0:
            continue
        room = report["slots"].get(kind, {}).get("room", 0)
        room_line.append("%s %d/%d" % (kind, room, needed))
        if room * 10 < needed * 13:
            short.append(kind)
    lines.append("room set against the spare-mix mapping's needs, at least 1.3 times (room/needed): %s: %s"
                 % (", ".join(room_line), "FAIL (%s)" % ", ".join(short) if short else "PASS"))
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    sys.stdout.write(text)
    if short:
        fail("the room set holds less than 1.3 times the mapping's needs of %s" % ", ".join(short))


if __name__ == "__main__":
    main()
