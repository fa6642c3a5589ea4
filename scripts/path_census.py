#!/usr/bin/env python3
"""Sort the endpoints of scripts/path_census.tcl by class and print a table
of failing endpoints, worst slack and a few lines of each class's worst path."""
import argparse
import re
import sys
from pathlib import Path

ARITHMETIC = ("u_estimator.", "g_channel[")
READY_PORTS = ("pes_ready", "sts_ready")


def unit(name):
    return re.sub(r"\$_.*", "", name)


def classify(start, end):
    read = re.match(r"(u_\w+)\.g_macro\.u_macro/A_DOUT", start)
    if read:
        return f"SRAM read {read.group(1)}"
    if start.startswith("u_phase_acc.") or end.startswith("u_phase_acc."):
        return "phase accumulator"
    if "/" not in start or "/" not in end:
        port = start if "/" not in start else end
        if port in READY_PORTS:
            return "port: pes_ready, sts_ready"
        if port in ("scan_en", "test_mode"):
            return "port: scan_en, test_mode"
        if port.startswith("wr_"):
            return "port: wr_*"
        return "port: other"
    if end.startswith(ARITHMETIC) and start.startswith(ARITHMETIC + ("u_config.",)):
        return "arithmetic inside one stage"
    return "other"


def read_table(path):
    rows = []
    with open(path) as table:
        for line in table:
            if line.startswith(("#", "check\t")):
                continue
            check, slack, start, end, cells = line.rstrip("\n").split("\t")
            rows.append((check, float(slack), start, end, cells.split()))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="MODE_CORNER.tsv from scripts/path_census.tcl")
    parser.add_argument("--near", type=float, default=0.3, help="also count endpoints under this slack (ns)")
    args = parser.parse_args()

    failing_total = 0
    for path in args.tables:
        mode, corner = Path(path).stem.split("_")
        rows = read_table(path)
        if not rows and not Path(path).read_text().startswith("# mode"):
            sys.exit(f"{path}: no census header")
        for check in ("setup", "hold"):
            classes = {}
            for row in rows:
                if row[0] != check:
                    continue
                classes.setdefault(classify(row[2], row[3]), []).append(row)
            print(f"{mode} {corner} {check}")
            print(f"  {'class':32s} {'failing':>7s} {'< ' + str(args.near) + ' ns':>9s} {'worst ns':>9s}")
            for name in sorted(classes, key=lambda n: min(r[1] for r in classes[n])):
                members = classes[name]
                failing = sum(1 for r in members if r[1] < 0)
                near = sum(1 for r in members if r[1] < args.near)
                worst = min(members, key=lambda r: r[1])
                failing_total += failing
                print(f"  {name:32s} {failing:7d} {near:9d} {worst[1]:9.3f}")
                if failing:
                    print(f"      {unit(worst[2])} -> {unit(worst[3])}, {len(worst[4])} cells")
            print()
    print(f"census: {failing_total} failing endpoints")


if __name__ == "__main__":
    main()
