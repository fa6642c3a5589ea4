#!/usr/bin/env python3
"""Print the source files or the defines of a design description, one list
on one line, for make and the synthesis script."""
import json
import sys

if len(sys.argv) != 3 or sys.argv[2] not in ("files", "defines"):
    sys.exit("usage: design_files.py DESIGN.json files|defines")
with open(sys.argv[1]) as design_file:
    design = json.load(design_file)
if sys.argv[2] == "files":
    if not design.get("files"):
        sys.exit(f"design_files: {sys.argv[1]} names no files")
    print(" ".join(design["files"]))
else:
    defines = design.get("defines") or {}
    if isinstance(defines, list):
        print(" ".join(defines))
    else:
        print(" ".join(f"{name}={value}" for name, value in defines.items()))
