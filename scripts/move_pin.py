#!/usr/bin/env python3
# usage: move_pin.py IN.def PIN X_UM Y_UM OUT.def (moves the pin's PLACED or FIXED point; - keeps
# that coordinate, so the pin slides along its edge)

import os
import re
import sys


def fail(message, written=None):
    if written and os.path.exists(written):
        os.remove(written)
    sys.exit(f"move_pin: {message}")


if len(sys.argv) != 6:
    fail("usage: move_pin.py IN.def PIN X_UM Y_UM OUT.def")
source, pin, x_text, y_text, target = sys.argv[1:]
try:
    x_um = None if x_text == "-" else float(x_text)
    y_um = None if y_text == "-" else float(y_text)
except ValueError:
    fail(f"coordinates {x_text} {y_text} are neither numbers nor -")

# DEF may escape the bus brackets of a pin name
names = {pin, pin.replace("[", "\\[").replace("]", "\\]")}
point = re.compile(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")

units = None
in_pins = False
in_statement = False
statements = 0
moved = 0
with open(source) as def_in, open(target, "w") as def_out:
    for line in def_in:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["PINS"]:
            in_pins = True
        elif words[:2] == ["END", "PINS"]:
            in_pins = False

        if in_pins and words[:1] == ["-"]:
            in_statement = len(words) > 1 and words[1] in names
            statements += in_statement
        if in_pins and in_statement:
            if units is None:
                break

            def place(match):
                x = match.group(2) if x_um is None else round(x_um * units)
                y = match.group(3) if y_um is None else round(y_um * units)
                return f"+ {match.group(1)} ( {x} {y} )"

            line, count = point.subn(place, line)
            moved += count
            if ";" in line:
                in_statement = False
        def_out.write(line)

if units is None:
    fail(f"{source} has no UNITS DISTANCE MICRONS ahead of its pins", target)
if statements != 1:
    fail(f"pin {pin} found {statements} times in the PINS section of {source}", target)
if moved != 1:
    fail(f"pin {pin} has {moved} PLACED or FIXED points, expected one", target)
print(f"move_pin: {pin} placed at ({x_text}, {y_text}) um in {target}")
