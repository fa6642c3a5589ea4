#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

MASTERS = {
    "inv": "sg13g2_inv_1",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "xnor2": "sg13g2_xnor2_1",
    "mux2": "sg13g2_mux2_1",
    "aoi21": "sg13g2_a21oi_1",
    "oai21": "sg13g2_o21ai_1",
    "buf4": "sg13g2_buf_4",
    "delay": "sg13g2_dlygate4sd3_1",
    "flop": "sg13g2_sdfrbpq_1",
    "diode": "sg13g2_antennanp",
    "tiehi": "sg13g2_tiehi",
    "tielo": "sg13g2_tielo",
}
KINDS = list(MASTERS)
FANOUT_LIMIT = 7
SPARE_LIMIT = 5.0
SINK_LIMIT = 8


def tcl_value(text, name):
    match = re.search(r"^\s*set\s+%s\s+" % re.escape(name), text, re.M)
    if not match:
        return None
    rest = text[match.end():]
    if not rest.startswith("{"):
        return rest.split()[0]
    depth = 0
    for index, char in enumerate(rest):
        depth += {"{": 1, "}": -1}.get(char, 0)
        if depth == 0:
            return rest[1:index]
    return None


def read_settings(path, errors):
    text = open(path).read()
    settings = {}
    for name in ("spare_prefix", "spare_group", "spare_room_set", "skew_room_units", "fill_cells"):
        value = tcl_value(text, name)
        if value is None:
            errors.append("settings: no %s in %s" % (name, path))
            value = ""
        settings[name] = value
    for name in ("spare_group", "spare_room_set"):
        words = settings[name].split()
        if len(words) % 2 or any(kind not in MASTERS for kind in words[::2]):
            errors.append("settings: %s is not a list of kinds and counts" % name)
            words = []
        settings[name] = {kind: int(count) for kind, count in zip(words[::2], words[1::2])}
    settings["skew_room_units"] = settings["skew_room_units"].split()
    # the room sets by name, where the settings name them apart from the rooms
    names = tcl_value(text, "spare_room_names")
    if names is not None:
        settings["skew_room_units"] = names.split()
    settings["fill_cells"] = settings["fill_cells"].split()
    return settings


def read_lef(paths, errors):
    macros = {}
    sites = {}
    for path in paths:
        macro = pin = site = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"class": "", "size": None, "pins": {}}
                macros[words[1]] = macro
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if pin is None and macro is not None:
                    macro["size"] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "CLASS" and macro is not None and pin is None and not macro["class"]:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
                macro["pins"][pin] = ""
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif macro is not None and words[1] in macros and macros[words[1]] is macro:
                    macro = None
                elif words[1] == site:
                    site = None
    for name, macro in macros.items():
        if macro["size"] is None:
            errors.append("lef: no SIZE for %s" % name)
    return macros, sites


def statements(lines):
    # token lists of one section, split at each ;
    tokens = []
    for line in lines:
        words = line.split()
        if words[:1] == ["END"]:
            if tokens:
                yield tokens
            return
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(word)


def read_def(path, errors):
    design = {"components": {}, "nets": {}, "pins": {}, "rows": [], "blockages": [], "regions": [], "units": None}
    seen = set()
    lines = open(path)
    for line in lines:
        words = line.split()
        if not words:
            continue
        head = words[0]
        if head == "UNITS":
            design["units"] = int(words[3])
            seen.add(head)
        elif head == "DIEAREA":
            seen.add(head)
        elif head == "ROW":
            seen.add(head)
            match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", " ".join(words))
            if match:
                site, x, y, count, step = match.groups()
                design["rows"].append((words[1], site, int(x), int(y), int(count), int(step)))
            else:
                errors.append("def: row not read: %s" % line.strip())
        elif head in ("COMPONENTS", "NETS", "PINS", "BLOCKAGES", "REGIONS"):
            seen.add(head)
            count = int(words[1])
            parsed = 0
            for tokens in statements(lines):
                parsed += 1
                if tokens[0] != "-" or not read_statement(head, tokens, design):
                    errors.append("def: %s entry not read: %s" % (head, " ".join(tokens[:12])))
            if parsed != count:
                errors.append("def: %s holds %d entries, %d stated" % (head, parsed, count))
    for head in ("UNITS", "DIEAREA", "ROW", "COMPONENTS", "NETS", "PINS"):
        if head not in seen:
            errors.append("def: no %s section" % head)
    return design


def location(tokens):
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
            return int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
    return None


def read_statement(head, tokens, design):
    name = tokens[1]
    if head == "COMPONENTS":
        design["components"][name] = (tokens[2], location(tokens))
        return len(tokens) >= 3
    if head == "NETS":
        pins = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            pins.append((tokens[index + 1], tokens[index + 2]))
            index += 4 if tokens[index + 3] == ")" else 5
        if index < len(tokens) and tokens[index] != "+":
            return False
        design["nets"][name] = pins
        return True
    if head == "PINS":
        net = tokens[tokens.index("NET") + 1] if "NET" in tokens else None
        design["pins"][name] = (net, location(tokens))
        return net is not None
    if head == "BLOCKAGES":
        text = " ".join(tokens)
        rects = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not rects:
            return False
        hard = tokens[1] == "PLACEMENT" and "PARTIAL" not in tokens and "SOFT" not in tokens
        for rect in rects:
            design["blockages"].append((tokens[1], hard, tuple(int(value) for value in rect)))
        return True
    if head == "REGIONS":
        design["regions"].append(name)
        return "(" in tokens
    return False


def footprint(macros, master, place, units):
    x, y, orient = place
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units, y / units, width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--stage", choices=("placed", "routed"), default="routed")
    parser.add_argument("--reach", type=float, default=150.0)
    args = parser.parse_args()

    results = []

    def item(name, passed, text):
        verdict = {True: "PASS", False: "FAIL", None: "NOT RUN"}[passed]
        print("%s: %s: %s" % (name, text, verdict))
        results.append((name, passed))

    # inputs
    errors = []
    settings = read_settings(args.settings, errors)
    macros, sites = read_lef(args.lef, errors)
    design = read_def(args.def_file, errors)
    units = design["units"] or 1000
    components = design["components"]
    for name, (master, place) in components.items():
        if master not in macros:
            errors.append("lef: no master %s (%s)" % (master, name))
    unknown = sum(1 for pins in design["nets"].values() for inst, _ in pins if inst != "PIN" and inst not in components)
    print("spare report of %s, %s stage" % (args.def_file, args.stage))
    for error in errors[:20]:
        print("  " + error)
    item("input", not errors, "%d components, %d nets, %d pins, %d rows, %d blockage rectangles, %d regions"
         ", %d net pins on missing components, %d errors"
         % (len(components), len(design["nets"]), len(design["pins"]), len(design["rows"]),
            len(design["blockages"]), len(design["regions"]), unknown, len(errors)))
    if errors and not components:
        print("SPARES FAIL: input")
        return 1

    # spares by set and kind
    prefix = settings["spare_prefix"]
    units_pattern = "|".join(re.escape(unit) for unit in settings["skew_room_units"]) or "$^"
    kinds_pattern = "|".join(KINDS)
    spare_name = re.compile(r"^%s(?:g(\d{3})|room_(%s))_(%s)_(\d+)$" % (re.escape(prefix), units_pattern, kinds_pattern))
    set_names = ["grid"] + ["room " + unit for unit in settings["skew_room_units"]]
    counts = {(group, kind): [0, 0.0] for group in set_names for kind in KINDS}
    groups = {}
    room_flops = {unit: [] for unit in settings["skew_room_units"]}
    room_cells = {unit: [] for unit in settings["skew_room_units"]}
    ties = []
    fill = set(settings["fill_cells"])
    fill.update(name for name, macro in macros.items() if macro["class"].split()[-1:] in (["SPACER"], ["WELLTAP"], ["ENDCAP"]))
    taps = sorted(name for name, macro in macros.items() if "WELLTAP" in macro["class"] or "ENDCAP" in macro["class"])
    problems = []
    placed_cells = placed_area = spare_cells = spare_area = 0
    for name, (master, place) in components.items():
        if master not in macros or master in fill or macros[master]["class"].startswith("BLOCK"):
            continue
        if place is None:
            if name.startswith(prefix):
                problems.append("%s is not placed" % name)
            continue
        x, y, width, height = footprint(macros, master, place, units)
        placed_cells += 1
        placed_area += width * height
        if not name.startswith(prefix):
            continue
        match = spare_name.match(name)
        if not match:
            problems.append("%s is not a spare name" % name)
            continue
        number, unit, kind, _ = match.groups()
        if master != MASTERS[kind]:
            problems.append("%s is a %s, not %s" % (name, master, MASTERS[kind]))
        spare_cells += 1
        spare_area += width * height
        group = "grid" if number else "room " + unit
        counts[(group, kind)][0] += 1
        counts[(group, kind)][1] += width * height
        if number:
            groups.setdefault(number, []).append((kind, x, y, width, height))
        else:
            room_cells[unit].append((x + width / 2, y + height / 2))
            if kind == "flop":
                room_flops[unit].append((x + width / 2, y + height / 2))
        if kind.startswith("tie"):
            ties.append((name, master))

    print("%-7s %-22s" % ("kind", "master") + "".join("%21s" % group for group in set_names + ["total"]))
    for kind in KINDS:
        row = [counts[(group, kind)] for group in set_names]
        total = [sum(cell[0] for cell in row), sum(cell[1] for cell in row)]
        print("%-7s %-22s" % (kind, MASTERS[kind]) + "".join("%7d %9.1f um2 " % tuple(cell) for cell in row + [total]))
    totals = [[sum(counts[(group, kind)][0] for kind in KINDS), sum(counts[(group, kind)][1] for kind in KINDS)]
              for group in set_names]
    print("%-30s" % "total" + "".join("%7d %9.1f um2 " % tuple(cell) for cell in totals + [[spare_cells, spare_area]]))
    for group in set_names:
        needed = dict(settings["spare_group"] if group == "grid" else settings["spare_room_set"])
        needed.update(tiehi=1, tielo=1)
        for kind, count in needed.items():
            if group != "grid" and counts[(group, kind)][0] < count:
                problems.append("%s holds %d %s, %d set" % (group, counts[(group, kind)][0], kind, count))
            if counts[(group, kind)][0] == 0:
                problems.append("%s holds no %s" % (group, kind))
    for problem in problems[:20]:
        print("  " + problem)
    share = 100.0 * spare_cells / max(placed_cells, 1)
    print("fill masters, counted in neither: %s; tap masters: %s" % (" ".join(sorted(fill)), " ".join(taps) or "none"))
    text = ("%d spares of %d placed cells (%.2f%%), %.0f of %.0f um2 (%.2f%%), limit under %.0f%% of cells"
            % (spare_cells, placed_cells, share, spare_area, placed_area, 100.0 * spare_area / max(placed_area, 1),
               SPARE_LIMIT))
    if args.stage == "placed" and not problems:
        # the limit is on the cells of the finished base; the clock tree and
        # the timing repairs add over a thousand cells after this stage
        print("count: %s; not judged at the placed stage, before the clock tree and repair: NOT RUN" % text)
        results.append(("count", None))
    else:
        item("count", not problems and share < SPARE_LIMIT, text)

    # full groups
    full = {}
    for number, cells in sorted(groups.items()):
        held = {kind: sum(1 for cell in cells if cell[0] == kind) for kind in KINDS}
        needed = dict(settings["spare_group"], tiehi=1, tielo=1)
        if all(held[kind] >= count for kind, count in needed.items()):
            x0 = min(cell[1] for cell in cells)
            y0 = min(cell[2] for cell in cells)
            x1 = max(cell[1] + cell[3] for cell in cells)
            y1 = max(cell[2] + cell[4] for cell in cells)
            full[number] = ((x0 + x1) / 2, (y0 + y1) / 2)
    partial = sorted(set(groups) - set(full))
    item("groups", bool(groups) and not partial,
         "%d groups, %d full (g%s to g%s), not full: %s"
         % (len(groups), len(full), min(full or ["---"]), max(full or ["---"]),
            " ".join("g" + number for number in partial) or "none"))

    # reach of the full groups over every row
    unknown_sites = sorted(set(row[1] for row in design["rows"]) - set(sites))
    if unknown_sites:
        print("  no size for site %s" % " ".join(unknown_sites))
    if full and design["rows"] and not unknown_sites:
        # a room set that holds the whole group mix serves as a full group
        grid_only = reach(design, sites, units, full, args.reach)
        centres = dict(full)
        for unit, cells in room_cells.items():
            held = {kind: counts[("room " + unit, kind)][0] for kind in KINDS}
            if all(held.get(kind, 0) >= count for kind, count in settings["spare_group"].items()):
                centres["room " + unit] = (sum(cell[0] for cell in cells) / len(cells),
                                           sum(cell[1] for cell in cells) / len(cells))
        distance, point, row, number, over = reach(design, sites, units, centres, args.reach)
        item("reach", distance <= args.reach,
             "worst %.1f um at (%.2f, %.2f) in %s to %s, %.0f um of row edge over %.0f um, %d full groups and %d room sets"
             % (distance, point[0], point[1], row, number if number.startswith("room") else "group g" + number,
                over, args.reach, len(full), len(centres) - len(full)))
        print("  grid groups alone: worst %.1f um at (%.2f, %.2f), %.0f um of row edge over"
              % (grid_only[0], grid_only[1][0], grid_only[1][1], grid_only[4]))
    else:
        item("reach", False, "no full group, no row or an unknown site")

    # tie fanout
    fanouts = []
    missing = []
    for name, master in ties:
        pins = design["nets"].get(name + "_net")
        if pins is None:
            missing.append("no net %s_net" % name)
            fanouts.append((0, name))
            continue
        loads = [pin for pin in pins if pin[0] != name]
        if len(loads) != len(pins) - 1:
            missing.append("%s_net is not driven by %s alone" % (name, name))
        fanouts.append((len(loads), name))
    largest = max(fanouts or [(0, "none")])
    over = sum(1 for fanout, _ in fanouts if fanout > FANOUT_LIMIT)
    for problem in missing[:10]:
        print("  " + problem)
    item("ties", bool(fanouts) and not over and not missing,
         "%d tie nets, largest fanout %d (%s_net), %d over %d"
         % (len(fanouts), largest[0], largest[1], over, FANOUT_LIMIT))

    # clock leaves for the room flops
    for unit in settings["skew_room_units"]:
        label = "leaves " + unit
        if args.stage == "placed":
            print("%s: not run at the placed stage, there is no clock tree yet: NOT RUN" % label)
            results.append((label, None))
            continue
        item(label, *clock_leaves(design, macros, units, room_flops[unit], args.reach))

    failed = [name for name, passed in results if passed is False]
    print("SPARES PASS" if not failed else "SPARES FAIL: " + ", ".join(failed))
    return 1 if failed else 0


def reach(design, sites, units, centres, limit):
    # rows are sampled at every site edge along both of their edges, so the
    # worst found is within half a site of the true worst
    names = sorted(centres)
    points = numpy.array([centres[name] for name in names])
    hard = [rect for _, is_hard, rect in design["blockages"] if is_hard]
    worst = (-1.0, None, None, None)
    over = 0.0
    for row, site, x, y, count, step in design["rows"]:
        height = sites[site][1]
        xs = (x + step * numpy.arange(count + 1)) / units
        keep = numpy.ones(len(xs), bool)
        for bx0, by0, bx1, by1 in hard:
            if by0 < y + height * units and y < by1:
                keep &= (xs <= bx0 / units) | (xs >= bx1 / units)
        xs = xs[keep]
        if not len(xs):
            continue
        for edge in (y / units, y / units + height):
            distance = numpy.abs(xs[:, None] - points[:, 0]) + numpy.abs(edge - points[:, 1])
            nearest = distance.min(axis=1)
            over += (nearest > limit).sum() * step / units
            index = int(nearest.argmax())
            if nearest[index] > worst[0]:
                worst = (float(nearest[index]), (xs[index], edge), row, names[int(distance[index].argmin())])
    return worst + (over,)


def clock_leaves(design, macros, units, flops, reach):
    components = design["components"]
    drivers = {}
    loads = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                if pin == "clk_core":
                    drivers[net] = None
                continue
            if inst not in components:
                continue
            direction = macros.get(components[inst][0], {"pins": {}})["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = inst
            else:
                loads.setdefault(net, []).append(inst)
    roots = [net for net, driver in drivers.items() if driver is None]
    if len(roots) != 1:
        return False, "no single net on the clk_core port"
    output = {}
    for net, driver in drivers.items():
        if driver:
            output[driver] = net
    buffer = re.compile(r"^sg13g2_buf_\d+$")
    leaves = []
    other = 0
    queue = roots
    while queue:
        net = queue.pop()
        buffers = [inst for inst in loads.get(net, []) if buffer.match(components[inst][0])]
        queue.extend(output[inst] for inst in buffers if inst in output)
        clocked = all("CLK" in macros[components[inst][0]]["pins"] or components[inst][0].startswith("RM_")
                      for inst in loads.get(net, []))
        if not buffers:
            if clocked:
                leaves.append(net)
            else:
                other += 1
    if not flops:
        return False, "no spare flop in the room set"
    if len(leaves) < 2:
        return False, "no buffered clock tree on clk_core"

    free = macro_free = near = 0
    for net in leaves:
        sinks = loads.get(net, [])
        if len(sinks) >= SINK_LIMIT:
            continue
        free += 1
        if any(components[inst][0].startswith("RM_") for inst in sinks):
            continue
        macro_free += 1
        driver = drivers[net]
        if driver is None:
            x, y, _ = design["pins"]["clk_core"][1] or (0, 0, "")
            x, y, width, height = x / units, y / units, 0, 0
        else:
            x, y, width, height = footprint(macros, components[driver][0], components[driver][1], units)
        distance = min(abs(x + width / 2 - fx) + abs(y + height / 2 - fy) for fx, fy in flops)
        near += distance <= reach
    text = ("%d clk_core leaves ungated (%d more with a load other than a flop, gate or macro), %d with a free sink, %d of those drive no macro clock pin, "
            "%d within %.0f um of a spare flop, %d spare flops" % (len(leaves), other, free, macro_free, near, reach, len(flops)))
    return near >= len(flops), text


if __name__ == "__main__":
    sys.exit(main())
