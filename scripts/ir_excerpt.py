#!/usr/bin/env python3
"""Write the hand-off report of the static drop on each rail, as an excerpt of
a sign-off run's power and drop analysis.

usage: ir_excerpt.py SIGNOFF_RUN_FOLDER OUT.rpt

Reads report.json (the power and ir checks: items, notes and verdict) and the
drop analysis's log of each rail (ir/NET.log, its 'IR report' block). Any
missing file, check, rail or block stops the script with an error, so that
the report is never written from part of a run.
"""
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def fail(text):
    sys.exit(f"ir_excerpt: {text}")


def main():
    if len(sys.argv) != 3:
        fail("usage: ir_excerpt.py SIGNOFF_RUN_FOLDER OUT.rpt")
    run = Path(sys.argv[1])
    out = Path(sys.argv[2])
    report_path = run / "report.json"
    if not report_path.is_file():
        fail(f"no sign-off run in {run}: run the sign-off of this revision first")
    report = json.loads(report_path.read_text())
    checks = report.get("checks", {})
    lines = [
        f"# Static drop on each rail of {report.get('name', '?')}",
        f"# excerpt of the sign-off run in {run} (verdict {report.get('verdict', '?')}),",
        "# written by scripts/ir_excerpt.py from its report.json and ir/NET.log",
        "",
    ]
    for name in ("power", "ir"):
        check = checks.get(name)
        if not check or "items" not in check:
            fail(f"the run has no '{name}' check")
        lines.append(f"## check {name}: {check.get('status', '?')}")
        for item in check["items"]:
            lines.append(f"{item['name']:<22} {item['status']:<5} {item.get('text', '')}")
        for note in check.get("notes", []):
            lines.append(f"note: {note}")
        lines.append("")
    items = {item["name"] for item in checks["ir"]["items"]}
    for rail in RAILS:
        if f"drop/{rail}" not in items:
            fail(f"the ir check has no item for {rail}")
        log = run / "ir" / f"{rail}.log"
        if not log.is_file():
            fail(f"no drop analysis log {log}")
        match = re.search(r"#+ IR report #+\n(.*?)\n#+\n", log.read_text(), re.S)
        if not match:
            fail(f"no IR report block in {log}")
        lines.append(f"## {rail}: the drop analysis's summary")
        lines.extend(match.group(1).splitlines())
        lines.append("")
    out.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
