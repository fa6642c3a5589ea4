#!/usr/bin/env python3
"""Add the nets beside the router's violations to the nets it routes again.

Exit 0 when nets were added, 1 when the report names none that can be added.
"""

import re
import sys

report, nets_file = sys.argv[1], sys.argv[2]
listed = [line.strip() for line in open(nets_file) if line.strip()]
found = []
for name in re.findall(r"net:(\S+)", open(report).read()):
    if name in ("VDD", "VSS") or name in listed or name in found:
        continue
    found.append(name)
if not found:
    sys.exit(1)
with open(nets_file, "a") as out:
    out.write("\n".join(found) + "\n")
print("routed again with %d neighbouring nets: %s" % (len(found), " ".join(found)))
