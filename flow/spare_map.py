#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import read_def, read_lef  # noqa: E402

# spare mix: kind, master, inputs, output
MIX = {
    "inv": ("sg13g2_inv_1", ("A",), "Y"),
    "nand2": ("sg13g2_nand2_1", ("A", "B"), "Y"),
    "nor2": ("sg13g2_nor2_1", ("A", "B"), "Y"),
    "xnor2": ("sg13g2_xnor2_1", ("A", "B"), "Y"),
    "mux2": ("sg13g2_mux2_1", ("A0", "A1", "S"), "X"),
    "aoi21": ("sg13g2_a21oi_1", ("A1", "A2", "B1"), "Y"),
    "oai21": ("sg13g2_o21ai_1", ("A1", "A2", "B1"), "Y"),
    "buf4": ("sg13g2_buf_4", ("A",), "X"),
    "delay": ("sg13g2_dlygate4sd3_1", ("A",), "X"),
    "flop": ("sg13g2_sdfrbpq_1", ("D", "SCD", "SCE", "CLK", "RESET_B"), "Q"),
    "diode": ("sg13g2_antennanp", ("A",), None),
    "tiehi": ("sg13g2_tiehi", (), "L_HI"),
    "tielo": ("sg13g2_tielo", (), "L_LO"),
}
SYMMETRIC = {"nand2", "nor2", "xnor2"}

# existing gates that may carry a mapped gate, by family
REUSABLE = {
    "inv": re.compile(r"sg13g2_inv_\d+$"),
    "nand2": re.compile(r"sg13g2_nand2_\d+$"),
    "nor2": re.compile(r"sg13g2_nor2_\d+$"),
    "xnor2": re.compile(r"sg13g2_xnor2_\d+$"),
    "mux2": re.compile(r"sg13g2_mux2_\d+$"),
    "aoi21": re.compile(r"sg13g2_a21oi_\d+$"),
    "oai21": re.compile(r"sg13g2_o21ai_\d+$"),
}
COMBINATIONAL = re.compile(r"sg13g2_(?!s?df|dl[lh]|slgcp|lgcp|tie|antenna|fill|decap)\w+$")
PASS_THROUGH = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
DIODE = re.compile(r"sg13g2_antennanp")
MAX_LOADS = 8
MAX_TIE_LOADS = 7


def _matching(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced braces")


def read_cones(path):
    """eco_cells and eco_registers of a cones file."""
    text = open(path).read()
    sections = {}
    for name in ("eco_cells", "eco_registers"):
        start = text.index("set %s {" % name) + len("set %s " % name)
        sections[name] = text[start + 1:_matching(text, start)]

    def ref(item):
        kind = item[0]
        return (kind, item[1])

    def entries(body):
        result = []
        for line in body.strip().splitlines():
            line = line.strip()
            if not line:
                continue
            line = line[1:-1]
            first = _matching(line, 0) if line.startswith("{") else line.index(" ")
            if line.startswith("{"):
                name = line[1:first]
                rest = line[first + 1:].strip()
            else:
                name = line[:first]
                rest = line[first:].strip()
            if rest.startswith("{}"):
                master = ""
                rest = rest[2:].strip()
            else:
                master, rest = rest.split(" ", 1)
            pins = {}
            for pin_item in _split_items(rest[1:-1]):
                pin, body_ref = pin_item.split(" ", 1)
                body_ref = body_ref.strip()[1:-1]
                kind, net = body_ref.split(" ", 1)
                pins[pin] = (kind, net[1:-1] if net.startswith("{") else net)
            result.append((name, master, pins))
        return result

    return entries(sections["eco_cells"]), entries(sections["eco_registers"])


def _split_items(text):
    items = []
    position = 0
    while position < len(text):
        if text[position] == "{":
            close = _matching(text, position)
            items.append(text[position + 1:close])
            position = close + 1
        else:
            position += 1
    return items


class Mapper:
    """Gates of the spare mix for the cells of a patch."""

    def __init__(self):
        self.gates = []
        self.count = 0

    def gate(self, kind, inputs, name):
        self.count += 1
        output = ("new", "%s_m%d" % (name, self.count))
        self.gates.append({"name": "%s_m%d" % (name, self.count), "kind": kind,
                           "inputs": dict(zip(MIX[kind][1], inputs)), "output": output})
        return output

    def cell(self, name, master, pins, functions):
        family = re.sub(r"_\d+$", "", master)[len("sg13g2_"):]
        output_pin = next(pin for pin in pins if pin in functions.get(master, {}))
        out = pins[output_pin]
        p = {pin: ref for pin, ref in pins.items() if pin != output_pin}
        g = lambda kind, *inputs: self.gate(kind, inputs, name)  # noqa: E731
        inv = lambda a: g("inv", a)  # noqa: E731
        and2 = lambda a, b: inv(g("nand2", a, b))  # noqa: E731
        or2 = lambda a, b: inv(g("nor2", a, b))  # noqa: E731
        rules = {
            "inv": lambda: inv(p["A"]),
            "nand2": lambda: g("nand2", p["A"], p["B"]),
            "nor2": lambda: g("nor2", p["A"], p["B"]),
            "xnor2": lambda: g("xnor2", p["A"], p["B"]),
            "xor2": lambda: inv(g("xnor2", p["A"], p["B"])),
            "and2": lambda: and2(p["A"], p["B"]),
            "or2": lambda: or2(p["A"], p["B"]),
            "nand3": lambda: g("nand2", and2(p["A"], p["B"]), p["C"]),
            "nor3": lambda: g("nor2", or2(p["A"], p["B"]), p["C"]),
            "and3": lambda: and2(and2(p["A"], p["B"]), p["C"]),
            "or3": lambda: or2(or2(p["A"], p["B"]), p["C"]),
            "nand4": lambda: g("nand2", and2(p["A"], p["B"]), and2(p["C"], p["D"])),
            "nor4": lambda: g("nor2", or2(p["A"], p["B"]), or2(p["C"], p["D"])),
            "nand2b": lambda: g("nand2", inv(p["A_N"]), p["B"]),
            "nor2b": lambda: g("nor2", p["A"], inv(p["B_N"])),
            "nand3b": lambda: g("nand2", and2(inv(p["A_N"]), p["B"]), p["C"]),
            "a21oi": lambda: g("aoi21", p["A1"], p["A2"], p["B1"]),
            "a21o": lambda: inv(g("aoi21", p["A1"], p["A2"], p["B1"])),
            "o21ai": lambda: g("oai21", p["A1"], p["A2"], p["B1"]),
            "a22oi": lambda: g("aoi21", p["A1"], p["A2"], and2(p["B1"], p["B2"])),
            "a221oi": lambda: g("aoi21", p["A1"], p["A2"],
                                g("nand2", g("nand2", p["B1"], p["B2"]), inv(p["C1"]))),
            "mux2": lambda: g("mux2", p["A0"], p["A1"], p["S"]),
        }
        if family not in rules:
            return False
        last = rules[family]()
        for gate in reversed(self.gates):
            if gate["output"] == last:
                gate["output"] = out
                break
        return True


def simplify(gates, registers):
    """Drop inverter pairs, equal gates and gates that drive nothing."""
    changed = True
    while changed:
        changed = False
        alias = {}
        driver = {gate["output"]: gate for gate in gates}
        seen = {}
        for gate in gates:
            inputs = tuple(sorted(gate["inputs"].values())) if gate["kind"] in SYMMETRIC \
                else tuple(gate["inputs"].items())
            key = (gate["kind"], inputs)
            if gate["kind"] == "inv":
                inner = driver.get(gate["inputs"]["A"])
                if inner is not None and inner["kind"] == "inv":
                    alias[gate["output"]] = inner["inputs"]["A"]
                    continue
            if key in seen:
                alias[gate["output"]] = seen[key]["output"]
            else:
                seen[key] = gate
        if alias:
            changed = True

            def resolve(ref):
                while ref in alias:
                    ref = alias[ref]
                return ref
            for gate in gates:
                gate["inputs"] = {pin: resolve(ref) for pin, ref in gate["inputs"].items()}
            for _, _, pins in registers:
                for pin in pins:
                    pins[pin] = resolve(pins[pin])
            # a removed gate's output that a register names keeps its name on the survivor
            gates[:] = [gate for gate in gates if gate["output"] not in alias]
        used = set()
        for gate in gates:
            used.update(gate["inputs"].values())
        for _, _, pins in registers:
            used.update(pins.values())
        kept = [gate for gate in gates if gate["output"] in used]
        if len(kept) != len(gates):
            changed = True
            gates[:] = kept
    return gates


class Layout:
    """Cells, nets and places of the base layout."""

    def __init__(self, def_path, lef_paths):
        self.insts, self.nets, ports = read_def(def_path)
        self.pins = read_lef(lef_paths)
        self.size = {}
        macro = None
        for path in lef_paths:
            for line in open(path):
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    self.size[macro] = (float(words[1]), float(words[3]))
        self.ports = ports
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = defaultdict(dict)
        for net, conns in self.nets.items():
            for inst, pin in conns:
                if inst == "PIN":
                    if ports.get(pin, "INPUT").upper() == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.net_of[inst][pin] = net
                if self.pins[self.master(inst)].get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.pin_place = {}
        text = open(def_path).read()
        section = re.search(r"^PINS.*?^END PINS", text, flags=re.S | re.M)
        for name, x, y in re.findall(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     section.group(0) if section else "", flags=re.S):
            self.pin_place[name] = (int(x) / 1000.0, int(y) / 1000.0)

    def master(self, inst):
        return self.insts[inst][0]

    def place(self, inst):
        if inst == "PIN":
            return None
        master, (x, y) = self.insts[inst]
        width, height = self.size.get(master, (0.0, 0.0))
        return (x / 1000.0 + width / 2, y / 1000.0 + height / 2)

    def term_place(self, term):
        inst, pin = term
        return self.pin_place.get(pin) if inst == "PIN" else self.place(inst)

    def load_count(self, net):
        return sum(1 for inst, _ in self.loads[net] if inst == "PIN" or not DIODE.match(self.master(inst)))

    def copies(self, net):
        """Nets that carry the signal of net through buffers and delay cells."""
        nets = [net]
        for current in nets:
            for inst, pin in self.loads[current]:
                if inst != "PIN" and PASS_THROUGH.match(self.master(inst)):
                    for other_pin, other in self.net_of[inst].items():
                        if self.pins[self.master(inst)].get(other_pin) == "OUTPUT" and other not in nets:
                            nets.append(other)
        return nets

    def pin_net(self, inst, output):
        """The net on the cell's output pin, or on its first input pin."""
        for pin, net in sorted(self.net_of[inst].items()):
            if (self.pins[self.master(inst)].get(pin) == "OUTPUT") == output:
                return net
        return None

    def same_signal(self, net):
        """Nets that carry the signal of net through buffers, delay cells and
        inverter pairs, from the signal's root on."""
        root = net
        seen = {root}
        while True:
            driver = self.driver.get(root)
            if not driver or driver[0] == "PIN":
                break
            upper = None
            if PASS_THROUGH.match(self.master(driver[0])):
                upper = self.pin_net(driver[0], False)
            elif INVERTER.match(self.master(driver[0])):
                inner = self.driver.get(self.pin_net(driver[0], False))
                if inner and inner[0] != "PIN" and INVERTER.match(self.master(inner[0])):
                    upper = self.pin_net(inner[0], False)
            if upper is None or upper in seen:
                break
            seen.add(upper)
            root = upper
        nets = [root]
        for current in nets:
            for inst, _ in self.loads[current]:
                if inst == "PIN":
                    continue
                found = []
                if PASS_THROUGH.match(self.master(inst)):
                    found = [self.pin_net(inst, True)]
                elif INVERTER.match(self.master(inst)):
                    found = [self.pin_net(other, True) for other, _ in self.loads[self.pin_net(inst, True)]
                             if other != "PIN" and INVERTER.match(self.master(other))]
                nets.extend(other for other in found if other and other not in nets)
        return nets

    def net_reach(self, net, point):
        """Distance from a point to the nearest pin of a net."""
        terms = list(self.loads[net]) + ([self.driver[net]] if net in self.driver else [])
        places = [place for place in (self.term_place(term) for term in terms) if place]
        return min(distance(place, point) for place in places) if places else FAR

    def net_place(self, net):
        driver = self.driver.get(net)
        if driver:
            place = self.term_place(driver)
            if place:
                return place
        places = [self.term_place(term) for term in self.loads[net]]
        places = [place for place in places if place]
        if not places:
            return None
        return (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


FAR = 1.0e9


def least_cost_assignment(cost):
    """Rows to columns at the least total cost (Hungarian method with
    potentials); cost is a list of rows, no longer than a row. Returns the
    column of each row."""
    rows = len(cost)
    if rows == 0:
        return []
    columns = len(cost[0])
    if columns < rows:
        raise ValueError("fewer columns than rows")
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = [math.inf] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column] = True
            current_row = owner[column]
            delta = math.inf
            next_column = 0
            for j in range(1, columns + 1):
                if used[j]:
                    continue
                value = cost[current_row - 1][j - 1] - u[current_row] - v[j]
                if value < least[j]:
                    least[j] = value
                    way[j] = column
                if least[j] < delta:
                    delta = least[j]
                    next_column = j
            for j in range(columns + 1):
                if used[j]:
                    u[owner[j]] += delta
                    v[j] -= delta
                else:
                    least[j] -= delta
            column = next_column
            if owner[column] == 0:
                break
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    result = [None] * rows
    for j in range(1, columns + 1):
        if owner[j]:
            result[owner[j] - 1] = j - 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cones", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--ignore", action="append", default=[],
                        help="pattern of spares that the mapping may not use")
    parser.add_argument("--reach", type=float, default=300.0,
                        help="largest distance in um from a gate's place to its spare")
    parser.add_argument("--leaf-reach", type=float, default=150.0)
    parser.add_argument("--no-reuse", action="store_true")
    parser.add_argument("--local-inverse", type=float, default=0.0,
                        help="distance in um past which an inverter's output is made again near the gate")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--count-only", action="store_true")
    args = parser.parse_args()

    from eco_cones import read_functions
    functions = read_functions(args.liberty)
    cells, registers = read_cones(args.cones)

    # the patch on the spare mix
    mapper = Mapper()
    unmapped = [(name, master) for name, master, pins in cells
                if not mapper.cell(name, master, pins, functions)]
    if unmapped:
        sys.exit("refused: no spare mapping for %s" % ", ".join("%s (%s)" % item for item in unmapped))
    gates = simplify(mapper.gates, registers)
    flops = [(name, master, pins) for name, master, pins in registers if master]
    reconnected = [(name, pins) for name, master, pins in registers if not master]
    needed = Counter(gate["kind"] for gate in gates)
    needed["flop"] = len(flops)
    print("patch: %d cells of the synthesised cones, %d gates of the spare mix, %d new flops, "
          "%d registers reconnected" % (len(cells), len(gates), len(flops), len(reconnected)))
    print("needed: " + ", ".join("%s %d" % item for item in sorted(needed.items())))
    if args.count_only:
        json.dump({"needed": needed}, open(args.report, "w"), indent=1)
        return
    map_layout(args, gates, flops, reconnected, needed)



def kind_of(master):
    for kind, (mix_master, _, _) in MIX.items():
        if master == mix_master:
            return kind
    return None


def dead_gates(layout, reconnected, referenced):
    """Gates whose every load lies in the old cones of the reconnected registers."""
    freed = {(layout_name(layout, name), "D") for name, _ in reconnected}
    dead = set()
    queue = [layout.net_of[layout_name(layout, name)].get("D") for name, _ in reconnected]
    while queue:
        net = queue.pop()
        if net is None or net in referenced:
            continue
        driver = layout.driver.get(net)
        if not driver or driver[0] == "PIN" or driver[0] in dead:
            continue
        inst = driver[0]
        if not COMBINATIONAL.match(layout.master(inst)):
            continue
        outputs = [n for p, n in layout.net_of[inst].items()
                   if layout.pins[layout.master(inst)].get(p) == "OUTPUT"]
        if any(n in referenced for n in outputs):
            continue
        alive = False
        for output in outputs:
            for load in layout.loads[output]:
                if load[0] == "PIN":
                    alive = True
                elif DIODE.match(layout.master(load[0])):
                    continue
                elif load not in freed and load[0] not in dead:
                    alive = True
        if alive:
            continue
        dead.add(inst)
        for pin, other in layout.net_of[inst].items():
            if layout.pins[layout.master(inst)].get(pin) != "OUTPUT":
                queue.append(other)
    return dead


def layout_name(layout, name):
    if name in layout.insts:
        return name
    raise SystemExit("refused: %s is not in the base layout" % name)


def map_layout(args, gates, flops, reconnected, needed):
    layout = Layout(args.layout, args.lef)
    plain_name = {name.replace("\\", ""): name for name in layout.insts}

    # slots: free spares, and dead gates that the change frees
    referenced = set()
    for gate in gates:
        referenced.update(net for kind, net in gate["inputs"].values() if kind == "old")
    for _, _, pins in flops:
        referenced.update(net for kind, net in pins.values() if kind == "old")
    for _, pins in reconnected:
        referenced.update(net for kind, net in pins.values() if kind == "old")
    slots = defaultdict(list)
    slot_set = {}
    for inst, (master, _) in sorted(layout.insts.items()):
        if not inst.startswith(args.prefix) or any(re.fullmatch(p, inst) for p in args.ignore):
            continue
        kind = kind_of(master)
        if kind and MIX[kind][2] and not any(pin == MIX[kind][2] for pin in layout.net_of[inst]):
            slots[kind].append(inst)
            slot_set[inst] = "room" if "room" in inst else "grid"
    dead = set() if args.no_reuse else dead_gates(layout, reconnected, referenced)
    for inst in sorted(dead):
        for kind, pattern in REUSABLE.items():
            if pattern.match(layout.master(inst)):
                slots[kind].append(inst)
                slot_set[inst] = "reused"

    # places the patch would take with no spares: each node at the median of what it meets
    nodes = {gate["output"]: gate for gate in gates}
    flop_nodes = {pins["Q"]: (name, pins) for name, _, pins in flops}
    loads = defaultdict(list)
    for gate in gates:
        for ref in gate["inputs"].values():
            loads[ref].append(("node", gate["output"]))
    for name, pins in flop_nodes.values():
        for pin, ref in pins.items():
            if pin != "Q":
                loads[ref].append(("node", pins["Q"]))
    for name, pins in reconnected:
        loads[pins["D"]].append(("register", layout.place(layout_name(layout, name))))

    def inputs_of(node):
        if node in nodes:
            return list(nodes[node]["inputs"].values())
        return [ref for pin, ref in flop_nodes[node][1].items() if pin != "Q"]

    fixed = {}

    def neighbours(node, place):
        result = []
        for ref in inputs_of(node):
            if ref[0] == "old":
                anchor = layout.net_place(ref[1])
                if anchor:
                    result.append(anchor)
            elif ref[0] == "new" and ref in place:
                result.append(place[ref])
        for kind, other in loads[node]:
            if kind == "register":
                result.append(other)
            elif other in place:
                result.append(place[other])
        return result

    every = list(nodes) + list(flop_nodes)

    # the place of least total Manhattan wire to its neighbours: the median of
    # their x and of their y (a mean would pull a gate out of a cluster of
    # neighbours towards a single far one)
    def middle(points):
        xs = sorted(p[0] for p in points)
        ys = sorted(p[1] for p in points)
        half = len(points) // 2
        if len(points) % 2:
            return (xs[half], ys[half])
        return ((xs[half - 1] + xs[half]) / 2, (ys[half - 1] + ys[half]) / 2)
    registers_mean = [p for name, _ in reconnected for p in [layout.place(layout_name(layout, name))]]
    centre = (sum(p[0] for p in registers_mean) / len(registers_mean),
              sum(p[1] for p in registers_mean) / len(registers_mean))

    def settle():
        place = {node: centre for node in every}
        for _ in range(40):
            for node in every:
                if node in fixed:
                    continue
                around = neighbours(node, place)
                if around:
                    place[node] = middle(around)
        return place
    place = settle()
    ideal = dict(place)

    # an input that an inverter far from the gate drives is made again by a
    # spare inverter from a nearby copy of that inverter's own input, so that
    # the long wire neither slows the inverter's other paths nor runs across
    # the die (--local-inverse, the distance in um past which this is done)
    if args.local_inverse:
        local = 0
        for gate in list(gates):
            for pin, ref in sorted(gate["inputs"].items()):
                driver = layout.driver.get(ref[1]) if ref[0] == "old" else None
                if not driver or driver[0] == "PIN" or not INVERTER.match(layout.master(driver[0])):
                    continue
                here = ideal[gate["output"]]
                far = min(layout.net_reach(net, here) for net in layout.copies(ref[1]))
                if far <= args.local_inverse:
                    continue
                options = sorted((layout.net_reach(net, here), net)
                                 for net in layout.same_signal(layout.pin_net(driver[0], False))
                                 if layout.driver.get(net, ("PIN",))[0] not in dead
                                 and layout.load_count(net) < MAX_LOADS)
                if not options or options[0][0] > args.local_inverse:
                    continue
                near, source = options[0]
                local += 1
                name = "%s_inverse%d" % (gate["name"], local)
                inverse = {"name": name, "kind": "inv", "inputs": {"A": ("old", source)}, "output": ("new", name)}
                gates.append(inverse)
                gate["inputs"][pin] = inverse["output"]
                nodes[inverse["output"]] = inverse
                every.append(inverse["output"])
                loads[ref].remove(("node", gate["output"]))
                loads[inverse["output"]].append(("node", gate["output"]))
                loads[("old", source)].append(("node", inverse["output"]))
                needed["inv"] += 1
                print("local inverse: %s/%s takes a spare inverter of %s (%.0f um) instead of %s (%.0f um)"
                      % (gate["name"], pin, source.replace("\\", ""), near, ref[1].replace("\\", ""), far))
        if local:
            place = settle()
            ideal = dict(place)

    def kind_of_node(node):
        return nodes[node]["kind"] if node in nodes else "flop"

    # ungated clk_core leaves that drive only standard-cell flops (no macro
    # clock pin, no gate) and have a free sink
    clock_root = next(net for net, driver in layout.driver.items() if driver == ("PIN", "clk_core"))
    leaves = []
    for net in layout.copies(clock_root)[1:]:
        sinks = layout.loads[net]
        if sinks and all(inst != "PIN" and not PASS_THROUGH.match(layout.master(inst))
                         and layout.master(inst).startswith("sg13g2_") for inst, _ in sinks) \
                and layout.load_count(net) < MAX_LOADS:
            leaves.append(net)

    def flop_leaves(slot):
        return [net for net in leaves if distance(layout.net_place(net), layout.place(slot)) <= args.leaf_reach]

    # spares in reach, and the refusal
    short = []
    for kind in sorted(needed):
        members = [node for node in every if kind_of_node(node) == kind]
        reach = {slot for slot in slots[kind] for node in members
                 if distance(layout.place(slot), ideal[node]) <= args.reach}
        if len(reach) < len(members):
            short.append((kind, len(members), len(reach)))
    report = {"needed": dict(needed), "reach_um": args.reach,
              "slots": {kind: Counter(slot_set[s] for s in slots[kind]) for kind in slots}}
    if short:
        for kind, want, have in short:
            print("refused: %s needs %d spares, %d within %.0f um" % (kind, want, have, args.reach))
        report["refused"] = short
        json.dump(report, open(args.report, "w"), indent=1)
        sys.exit(1)

    # assignment: for each kind, the spares that give the least total distance
    # from the gates' places (a full assignment, so that no gate is left
    # without a spare while one in reach is free), then again from the places
    # of the assigned neighbours. A new flop may only take a spare flop with a
    # qualifying clock leaf in reach.
    assigned = {}
    for round_index in range(3):
        assigned = {}
        for kind in sorted(needed):
            members = sorted((node for node in every if kind_of_node(node) == kind), key=str)
            candidates = sorted({slot for slot in slots[kind] for node in members
                                 if distance(layout.place(slot), ideal[node]) <= args.reach})
            if kind == "flop":
                candidates = [slot for slot in candidates if flop_leaves(slot)]
            if len(candidates) < len(members):
                print("refused: %s needs %d spares, %d usable within %.0f um"
                      % (kind, len(members), len(candidates), args.reach))
                report["refused"] = [(kind, len(members), len(candidates))]
                json.dump(report, open(args.report, "w"), indent=1)
                sys.exit(1)
            cost = [[distance(layout.place(slot), place[node])
                     if distance(layout.place(slot), ideal[node]) <= args.reach else FAR
                     for slot in candidates] for node in members]
            choice = least_cost_assignment(cost)
            missing = [node for node, column in zip(members, choice) if cost[members.index(node)][column] >= FAR]
            if missing:
                print("refused: %s left %d of %d gates without a spare in reach" % (kind, len(missing), len(members)))
                report["refused"] = [(kind, len(members), len(members) - len(missing))]
                json.dump(report, open(args.report, "w"), indent=1)
                sys.exit(1)
            for node, column in zip(members, choice):
                assigned[node] = candidates[column]
        slot_place = {node: layout.place(slot) for node, slot in assigned.items()}
        for node in every:
            around = neighbours(node, slot_place)
            if around:
                place[node] = middle(around)

    # clock leaves of the new flops: one free sink each, the least total distance
    flop_slots = sorted(assigned[pins["Q"]] for _, _, pins in flops)
    leaf_columns = [net for net in sorted(leaves) for _ in range(MAX_LOADS - layout.load_count(net))]
    cost = [[distance(layout.net_place(net), layout.place(slot))
             if distance(layout.net_place(net), layout.place(slot)) <= args.leaf_reach else FAR
             for net in leaf_columns] for slot in flop_slots]
    choice = least_cost_assignment(cost) if len(leaf_columns) >= len(flop_slots) else []
    if len(choice) < len(flop_slots) or any(cost[i][c] >= FAR for i, c in enumerate(choice)):
        raise SystemExit("refused: the new flops' spares share too few ungated clock leaves with a "
                         "free sink within %.0f um" % args.leaf_reach)
    leaf_of = {slot: leaf_columns[column] for slot, column in zip(flop_slots, choice)}

    edits = Edits(layout)

    # existing signals from their nearest copy with a load to spare
    def attach(inst, pin, ref):
        here = layout.place(inst)
        if ref[0] == "new":
            # a new signal keeps to the fanout limit too: past it, a spare
            # buffer serves the further loads
            net = new_net(ref)
            copies = [net] + extra_copies[net]
            options = sorted((distance(layout.net_place(n) or here, here), n) for n in copies
                             if edits.loads(n) < MAX_LOADS)
            if not options:
                options = [(0, buffered_copy(net, copies, here))]
            edits.connect(inst, pin, options[0][1])
        elif ref[0] == "old":
            copies = layout.copies(ref[1])
            copies = copies + extra_copies[ref[1]]
            options = sorted((distance(layout.net_place(n) or here, here), n) for n in copies
                             if edits.loads(n) < MAX_LOADS)
            if not options:
                options = [(0, buffered_copy(ref[1], copies, here))]
            edits.connect(inst, pin, options[0][1])
        else:
            edits.connect(inst, pin, edits.tie(ref[1], here, args.prefix))

    def new_net(ref):
        return ref[1]

    # a full signal gets a spare buffer, which takes over one of the change's
    # own loads on that signal and serves the rest
    extra_copies = defaultdict(list)
    buffers_used = []

    def buffered_copy(signal, copies, here):
        order = sorted(copies, key=lambda net: (not any(t in edits.added for t in edits.loads_of(net)),
                                                distance(layout.net_place(net) or here, here)))
        for net in order:
            own = sorted(term for term in edits.loads_of(net) if term in edits.added)
            if not own:
                # an existing load moves behind the buffer
                own = sorted((distance(layout.place(t[0]), here), t) for t in edits.loads_of(net) if t[0] != "PIN")
                own = [item[1] for item in own]
            if not own:
                continue
            free = sorted((distance(layout.place(b), here), b) for b in slots["buf4"]
                          if b not in assigned.values() and b not in buffers_used and slot_set[b] != "reused")
            if not free:
                raise SystemExit("refused: %s is full and no spare buffer is free" % signal)
            buffer = free[0][1]
            buffers_used.append(buffer)
            copy = "eco_%s_copy" % buffer
            edits.create(copy)
            for pin in sorted(layout.net_of[buffer]):
                edits.disconnect(buffer, pin)
            edits.disconnect(*own[0])
            edits.connect(buffer, "A", net)
            edits.connect(buffer, "X", copy)
            edits.connect(own[0][0], own[0][1], copy)
            extra_copies[signal].append(copy)
            layout.driver[copy] = (buffer, "X")
            return copy
        raise SystemExit("refused: no copy of %s has a load to spare" % signal)

    for net in sorted({gate["output"][1] for gate in gates} | {pins["Q"][1] for _, _, pins in flops}):
        edits.create(net)

    # old nets whose driver a reused gate leaves go to ties
    for node in every:
        slot = assigned[node]
        for pin in sorted(layout.net_of[slot]):
            edits.disconnect(slot, pin)
    for node in every:
        slot = assigned[node]
        if slot_set[slot] != "reused":
            continue
        for pin, net in sorted(layout.net_of[slot].items()):
            if layout.pins[layout.master(slot)].get(pin) != "OUTPUT":
                continue
            for load in sorted(edits.loads_of(net)):
                if load[0] == "PIN":
                    raise SystemExit("refused: reused gate %s drives port %s" % (slot, load[1]))
                edits.disconnect(*load)
                if not DIODE.match(layout.master(load[0])):
                    edits.connect(load[0], load[1], edits.tie("lo", layout.place(load[0]), args.prefix))
            edits.destroy(net)

    # mapped gates
    for gate in gates:
        slot = assigned[gate["output"]]
        master = layout.master(slot)
        for pin, ref in sorted(gate["inputs"].items()):
            attach(slot, pin, ref)
        output_pin = MIX[gate["kind"]][2]
        if slot_set[slot] == "reused":
            output_pin = next(p for p, d in layout.pins[master].items() if d == "OUTPUT")
        edits.connect(slot, output_pin, new_net(gate["output"]))

    # reconnected registers
    for name, pins in reconnected:
        inst = layout_name(layout, name)
        edits.disconnect(inst, "D")
        attach(inst, "D", pins["D"])

    # new flops: clock leaf, scan chain, reset and scan enable
    scan_root = next(net for net, driver in layout.driver.items() if driver == ("PIN", "scan_en"))
    chains = defaultdict(list)
    for line in open(args.chains):
        chain, name = line.split()
        chains[chain].append(plain_name[name])
    flop_report = []
    for name, _, pins in sorted(flops, key=lambda item: item[0]):
        slot = assigned[pins["Q"]]
        here = layout.place(slot)
        leaf = leaf_of[slot]
        if edits.loads(leaf) >= MAX_LOADS:
            raise SystemExit("refused: clock leaf %s has no free sink left for %s" % (leaf, slot))
        edits.connect(slot, "CLK", leaf)
        attach(slot, "D", pins["D"])
        attach(slot, "RESET_B", pins["RESET_B"])
        attach(slot, "SCE", ("old", scan_root))
        best = None
        for chain, members in chains.items():
            for index, member in enumerate(members[:-1]):
                q_net = edits.net_of(member, "Q")
                if edits.loads(q_net) >= MAX_LOADS:
                    continue
                gap = distance(layout.place(member), here)
                if best is None or gap < best[0]:
                    best = (gap, chain, index)
        _, chain, index = best
        previous, following = chains[chain][index], chains[chain][index + 1]
        edits.connect(slot, "SCD", edits.net_of(previous, "Q"))
        edits.disconnect(following, "SCD")
        edits.connect(following, "SCD", new_net(pins["Q"]))
        edits.connect(slot, "Q", new_net(pins["Q"]))
        chains[chain].insert(index + 1, slot)
        flop_report.append({"register": name.split("$")[0].replace("\\", ""), "spare": slot,
                            "clock_leaf": leaf, "leaf_sinks": edits.loads(leaf),
                            "leaf_distance_um": round(distance(layout.net_place(leaf), here), 1),
                            "chain": int(chain), "after": previous.replace("\\", "")})

    # record
    used = defaultdict(Counter)
    for node, slot in assigned.items():
        used[kind_of_node(node)][slot_set[slot]] += 1
    for buffer in buffers_used:
        used["buf4"][slot_set[buffer]] += 1
    taken = set(assigned.values()) | set(buffers_used)
    left = defaultdict(Counter)
    for kind, members in slots.items():
        for slot in members:
            if slot not in taken and slot_set[slot] != "reused":
                left[kind][slot_set[slot]] += 1
    moves = [distance(layout.place(assigned[node]), ideal[node]) for node in every]
    report.update({
        "gates": len(gates), "flops": len(flops), "registers_reconnected": len(reconnected),
        "used": {kind: dict(counter) for kind, counter in used.items()},
        "left": {kind: dict(counter) for kind, counter in left.items()},
        "dead_gates": len(dead),
        "largest_move_um": round(max(moves), 1), "mean_move_um": round(sum(moves) / len(moves), 1),
        "flop_joins": flop_report,
        "chain_lengths": {chain: len(members) for chain, members in sorted(chains.items())},
        "nets_changed": len(edits.changed),
        "ties_added_loads": edits.tie_loads,
        "buffers_used": buffers_used,
    })
    report["slots"] = {kind: dict(counter) for kind, counter in report["slots"].items()}
    edits.write(args.edits)
    # the chains after the change, in the order of the base's chain file
    with open(str(args.edits) + ".chains", "w") as out:
        for chain, members in sorted(chains.items(), key=lambda item: int(item[0])):
            for member in members:
                out.write("%s %s\n" % (chain, member.replace("\\", "")))
    json.dump(report, open(args.report, "w"), indent=1)
    print("mapped: %d gates and %d flops onto spares, %d reused gates; %d nets changed"
          % (len(gates), len(flops), sum(c["reused"] for c in used.values()), len(edits.changed)))
    for kind in sorted(used):
        print("  %-6s used %s, left %s" % (kind, dict(used[kind]), dict(left[kind])))


class Edits:
    """Connection changes, with the load counts they leave."""

    def __init__(self, layout):
        self.layout = layout
        self.lines = []
        self.changed = set()
        self.conn = {inst: dict(pins) for inst, pins in layout.net_of.items()}
        self.members = defaultdict(set)
        for net, conns in layout.nets.items():
            for term in conns:
                self.members[net].add(term)
        self.tie_loads = 0
        self.added = set()

    def create(self, net):
        self.lines.append("eco_net_create {%s}" % net)
        self.changed.add(net)

    def destroy(self, net):
        if self.members[net]:
            raise SystemExit("refused: net %s still has %d pins" % (net, len(self.members[net])))
        self.lines.append("eco_net_destroy {%s}" % net)
        self.changed.discard(net)

    def disconnect(self, inst, pin):
        net = self.conn.get(inst, {}).pop(pin, None)
        if net is None:
            return
        self.members[net].discard((inst, pin))
        self.lines.append("eco_disconnect {%s} %s" % (inst, pin))
        self.changed.add(net)

    def connect(self, inst, pin, net):
        if pin in self.conn.setdefault(inst, {}):
            raise SystemExit("refused: %s/%s is already connected" % (inst, pin))
        self.conn[inst][pin] = net
        self.members[net].add((inst, pin))
        self.lines.append("eco_connect {%s} %s {%s}" % (inst, pin, net))
        self.added.add((inst, pin))
        self.changed.add(net)

    def net_of(self, inst, pin):
        return self.conn[inst][pin]

    def loads_of(self, net):
        driver = self.layout.driver.get(net)
        return [term for term in self.members[net] if term != driver and not self._is_output(term)]

    def _is_output(self, term):
        inst, pin = term
        return inst != "PIN" and self.layout.pins[self.layout.master(inst)].get(pin) == "OUTPUT"

    def loads(self, net):
        return sum(1 for inst, pin in self.loads_of(net)
                   if inst == "PIN" or not DIODE.match(self.layout.master(inst)))

    def tie(self, value, here, prefix):
        """Nearest spare tie net of the value with a pin to spare."""
        master = MIX["tie" + value][0]
        options = []
        for inst, (cell, _) in self.layout.insts.items():
            if cell != master or not inst.startswith(prefix):
                continue
            net = self.conn.get(inst, {}).get(MIX["tie" + value][2])
            # every pin counts here, the spare diodes' too, as in the spare
            # report's tie rule and sign-off's fanout
            if net is None or len(self.loads_of(net)) >= MAX_TIE_LOADS:
                continue
            options.append((distance(self.layout.place(inst), here), net))
        if not options:
            raise SystemExit("refused: no tie-%s net with a pin to spare" % value)
        self.tie_loads += 1
        return min(options)[1]

    def write(self, path):
        with open(path, "w") as out:
            out.write("\n".join(self.lines) + "\n")
        with open(str(path) + ".nets", "w") as out:
            out.write("\n".join(sorted(self.changed)) + "\n")


if __name__ == "__main__":
    main()
