#!/usr/bin/env python3
"""Copy of a DEF that keeps the macros and the spare cells, for a picture."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines(keepends=True)
out = []
section = None
kept = []
for line in lines:
    words = line.split()
    if words[:1] == ["COMPONENTS"]:
        section = "components"
        continue
    if words[:1] in (["NETS"], ["SPECIALNETS"]):
        section = "skip"
        continue
    if section and words[:2] in (["END", "COMPONENTS"], ["END", "NETS"], ["END", "SPECIALNETS"]):
        if section == "components":
            out.append("COMPONENTS %d ;\n" % len(kept))
            out.extend(kept)
            out.append(line)
        section = None
        continue
    if section == "components":
        if words[:1] == ["-"] and (words[1].startswith("spare_") or words[2].startswith("RM_")):
            kept.append(line)
        continue
    if section == "skip":
        continue
    if words[:1] == ["PINS"]:
        section = None
    out.append(line)
if not kept:
    sys.exit("no spare or macro in %s" % source)
open(target, "w").writelines(out)
