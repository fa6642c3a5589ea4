#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
odd_group = re.compile(r"^\s*- spare_g\d\d[13579]_\S+ ")

# groups with an odd number go with their ties. The COMPONENTS count is
# updated so that the DEF stays readable, while the tie nets of the dropped
# groups stay in NETS.
lines = open(source).read().split("\n")
start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
kept = [line for line in lines[start + 1:end] if not odd_group.match(line)]
dropped = end - start - 1 - len(kept)
entries = sum(1 for line in kept if line.lstrip().startswith("- "))
lines[start + 1:end] = kept
lines[start] = "COMPONENTS %d ;" % entries

with open(target, "w") as output:
    output.write("\n".join(lines))
print("%s: %d spare cells of odd groups dropped" % (target, dropped))
