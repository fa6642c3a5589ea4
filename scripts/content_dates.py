#!/usr/bin/env python3
"""Give every tracked file whose content is unchanged its recorded date again.

A new checkout dates every file anew, so make would redo every stage although
build/ still holds their results. The table in build/ keeps each file's hash
and date from the first time that content was seen; a file with the same hash
gets that date back, and a changed file keeps its new one.
"""

import hashlib
import json
import os
import subprocess
import sys


def main():
    table_path = sys.argv[1]
    files = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout.split(b"\0")
    try:
        with open(table_path) as handle:
            table = json.load(handle)
    except (OSError, ValueError):
        table = {}
    restored = 0
    for raw in files:
        if not raw:
            continue
        path = raw.decode()
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        with open(path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        seen = table.get(path)
        if seen and seen[0] == digest:
            if os.stat(path).st_mtime != seen[1]:
                os.utime(path, (seen[1], seen[1]))
                restored += 1
        else:
            table[path] = [digest, os.stat(path).st_mtime]
    os.makedirs(os.path.dirname(table_path), exist_ok=True)
    with open(table_path + ".new", "w") as handle:
        json.dump(table, handle)
    os.replace(table_path + ".new", table_path)
    print(f"{restored} unchanged files dated back")


if __name__ == "__main__":
    main()
