#!/usr/bin/env python3
# usage: move_pin.py IN.def PIN X_UM Y_UM OUT.def (moves the pin's PLACED or FIXED point; - keeps
# that coordinate, so the pin slides along its edge)
#        move_pin.py --tracks N IN.def PIN OUT.def (slides the pin N routing tracks of its layer
# along its edge, the other way where that place is taken by another pin)

import os
import re
import sys


def fail(message, written=None):
    if written and os.path.exists(written):
        os.remove(written)
    sys.exit(f"move_pin: {message}")


point = re.compile(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
rectangle = re.compile(r"\+\s*LAYER\s+(\S+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")

# shape corners turned by a DEF orientation
turns = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x),
}


def unescape(name):
    return name.replace("\\", "")


# each pin's placed boxes (layer, x0, y0, x1, y1) and point, in DEF units
def pin_boxes(text):
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        return {}
    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        where = placement.search(statement)
        if not where:
            continue
        px, py, orient = int(where.group(1)), int(where.group(2)), where.group(3)
        boxes = []
        for layer, *corners in rectangle.findall(statement):
            x0, y0, x1, y1 = map(int, corners)
            ax, ay = turns[orient](x0, y0)
            bx, by = turns[orient](x1, y1)
            boxes.append((layer, min(ax, bx) + px, min(ay, by) + py, max(ax, bx) + px, max(ay, by) + py))
        pins[unescape(words[1])] = {"boxes": boxes, "point": (px, py)}
    return pins


def overlaps(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def track_place(source, pin, tracks):
    with open(source) as def_in:
        text = def_in.read()
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        fail(f"{source} has no rectangular DIEAREA")
    die_x0, die_y0, die_x1, die_y1 = map(int, die.groups())
    pins = pin_boxes(text)
    if pin not in pins or len(pins[pin]["boxes"]) != 1:
        fail(f"pin {pin} has no single placed LAYER shape in {source}")
    layer, x0, y0, x1, y1 = pins[pin]["boxes"][0]
    px, py = pins[pin]["point"]

    # along y on the west and east edges, along x on the south and north
    if x0 <= die_x0 or x1 >= die_x1:
        axis, low, high = "Y", die_y0, die_y1
    elif y0 <= die_y0 or y1 >= die_y1:
        axis, low, high = "X", die_x0, die_x1
    else:
        fail(f"pin {pin} does not touch a die edge")
    track = re.search(rf"^TRACKS\s+{axis}\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(?:\S+\s+)*?{layer}\b",
                      text, re.M)
    if not track:
        fail(f"{source} has no {axis} tracks on {layer}")
    step = int(track.group(3))

    for sign in (1, -1):
        shift = sign * tracks * step
        dx, dy = (0, shift) if axis == "Y" else (shift, 0)
        moved = (layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy)
        inside = low <= (moved[2] if axis == "Y" else moved[1]) and (moved[4] if axis == "Y" else moved[3]) <= high
        taken = [name for name, other in pins.items() if name != pin and any(overlaps(moved, box) for box in other["boxes"])]
        if inside and not taken:
            return px + dx, py + dy, layer, shift
    fail(f"pin {pin}: both places {tracks} {layer} tracks away are taken or off the edge")


arguments = sys.argv[1:]
tracks = None
if arguments[:1] == ["--tracks"]:
    if len(arguments) != 5:
        fail("usage: move_pin.py --tracks N IN.def PIN OUT.def")
    try:
        tracks = int(arguments[1])
    except ValueError:
        fail(f"track count {arguments[1]} is not a whole number")
    if tracks < 1:
        fail("the track count must be at least 1")
    source, pin, target = arguments[2:]
elif len(arguments) == 5:
    source, pin, x_text, y_text, target = arguments
else:
    fail("usage: move_pin.py IN.def PIN X_UM Y_UM OUT.def, or move_pin.py --tracks N IN.def PIN OUT.def")

if tracks is None:
    try:
        x_um = None if x_text == "-" else float(x_text)
        y_um = None if y_text == "-" else float(y_text)
    except ValueError:
        fail(f"coordinates {x_text} {y_text} are neither numbers nor -")
else:
    x_dbu, y_dbu, track_layer, shift = track_place(source, unescape(pin), tracks)

# DEF may escape the bus brackets of a pin name
names = {pin, pin.replace("[", "\\[").replace("]", "\\]")}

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
                if tracks is not None:
                    return f"+ {match.group(1)} ( {x_dbu} {y_dbu} )"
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
if tracks is None:
    print(f"move_pin: {pin} placed at ({x_text}, {y_text}) um in {target}")
else:
    print(f"move_pin: {pin} moved {tracks} {track_layer} track(s), {shift / units:+g} um along its edge, "
          f"to ({x_dbu / units:g}, {y_dbu / units:g}) um in {target}")
