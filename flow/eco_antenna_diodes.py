#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import plain  # noqa: E402
from spare_map import DIODE, FAR, Layout, distance, least_cost_assignment  # noqa: E402


def read_report(path):
    """Entries of a verbose antenna report: net, pin, layer, kind, ratio,
    required ratio and whether it is violated."""
    entries = []
    net = pin = layer = None
    ratio = None
    for line in open(path):
        text = line.strip()
        if text.startswith("Net:"):
            net = text.split()[1]
        elif text.startswith("Pin:"):
            pin = text.split()[1]
        elif text.startswith("Layer:"):
            layer = text.split()[1]
        elif text.startswith("Required ratio:"):
            required = float(text.split()[2])
            kind = text[text.index("(") + 1:text.index(")")]
            entries.append((net, pin, layer, kind, ratio, required, "VIOLATED" in text))
        elif "ratio:" in text:
            ratio = float(text.split(":")[1])
    return entries


def worst_faults(entries):
    """The worst violated entry of each net, by its ratio over the required one."""
    worst = {}
    for entry in entries:
        net, _, _, _, ratio, required, violated = entry
        if not violated:
            continue
        excess = ratio / required if required else FAR
        if plain(net) not in worst or excess > worst[plain(net)][0]:
            worst[plain(net)] = (excess, entry)
    return {net: entry for net, (_, entry) in worst.items()}


def describe(entry):
    _, pin, layer, kind, ratio, required, _ = entry
    return "%s, %s %s ratio %.2f against %.2f" % (pin, layer, kind.lower(), ratio, required)


def read_names(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--nets")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--edits")
    parser.add_argument("--before", help="the first check's report, when --report is the check after the diodes")
    args = parser.parse_args()

    faults = worst_faults(read_report(args.report))

    # check after the diodes
    if args.before:
        before = worst_faults(read_report(args.before))
        after = {(plain(net), plain(pin), layer, kind): (ratio, required)
                 for net, pin, layer, kind, ratio, required, _ in read_report(args.report)}
        for net, entry in sorted(before.items()):
            _, pin, layer, kind, _, _, _ = entry
            now = after.get((net, plain(pin), layer, kind))
            print("  %s: %s, now %s" % (net, describe(entry),
                                       "ratio %.2f against %.2f" % now if now else "not reported"))
        for net, entry in sorted(faults.items()):
            print("  still failing %s: %s" % (net, describe(entry)))
        if faults:
            print("antenna: %d nets still failing after their diodes" % len(faults))
            return 1
        print("antenna: 0 faults after %d diodes" % len(before))
        return 0

    if not faults:
        print("antenna: 0 faults")
        return 0
    if not (args.layout and args.nets and args.edits):
        parser.error("a report with faults needs --def, --nets and --edits")

    layout = Layout(args.layout, args.lef)
    changed = {plain(name): name for name in read_names(args.nets)}
    by_plain = {plain(name): name for name in layout.insts}
    failing = sorted(faults)
    for net in failing:
        if net not in changed:
            sys.exit("eco_antenna_diodes: %s is in the report but not among the changed nets" % net)

    # free diodes: spares whose pin is open or on a spare tie net that the
    # change left alone
    diodes = []
    for inst, (master, _) in sorted(layout.insts.items()):
        if not DIODE.match(master) or not inst.startswith(args.prefix):
            continue
        net = layout.net_of[inst].get("A")
        if net is not None:
            driver = layout.driver.get(net, ("PIN", None))[0]
            if plain(net) in changed or driver == "PIN" or not driver.startswith(args.prefix) \
                    or not layout.master(driver).startswith("sg13g2_tie"):
                continue
        diodes.append((inst, net))

    # one diode for each net, beside its worst pin, at the least total distance
    places = {}
    for net in failing:
        instance = plain(faults[net][1].rsplit("/", 1)[0])
        places[net] = layout.place(by_plain[instance])
    cost = [[distance(places[net], layout.place(inst)) for inst, _ in diodes] for net in failing]
    cost = [[value if value <= args.reach else FAR for value in row] + [FAR] * len(failing) for row in cost]
    choice = least_cost_assignment(cost)
    assigned = {}
    short = []
    for row, (net, column) in enumerate(zip(failing, choice)):
        if column < len(diodes) and cost[row][column] < FAR:
            assigned[net] = diodes[column]
            continue
        nearest = min(((distance(places[net], layout.place(inst)), inst) for inst, _ in diodes), default=None)
        short.append(net)
        print("refused: %s has no free diode within %g um%s" % (
            net, args.reach, ", nearest %s at %.1f um" % (nearest[1], nearest[0]) if nearest else ""))

    if short:
        print("antenna: %d nets failing, %d without a free diode within %g um" % (len(failing), len(short), args.reach))
        return 1

    # connection changes for the edit step
    lines = []
    rerouted = set()
    for net in failing:
        inst, old = assigned[net]
        if old is not None:
            lines.append("eco_disconnect {%s} A" % inst)
            rerouted.add(old)
        lines.append("eco_connect {%s} A {%s}" % (inst, changed[net]))
        rerouted.add(changed[net])
        print("  %s: %s; diode %s at %.1f um, was on %s" % (
            net, describe(faults[net]), inst, distance(places[net], layout.place(inst)), old or "no net"))
    with open(args.edits, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.edits + ".nets", "w") as out:
        out.write("\n".join(sorted(rerouted)) + "\n")
    print("antenna: %d nets failing, %d diodes connected within %g um" % (len(failing), len(assigned), args.reach))
    return 0


if __name__ == "__main__":
    sys.exit(main())
