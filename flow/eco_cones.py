#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|slgcp|lgcp)")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+|dlyb\w*)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SYMMETRIC = re.compile(r"sg13g2_(nand|nor|and|or|xor|xnor)\d+$")
NO_OUTPUT = re.compile(r"sg13g2_(antennanp|fill|decap)")


def plain(name):
    return name.replace("\\", "")


def family(master):
    return re.sub(r"_\d+$", "", master)


def read_lef(paths):
    pins = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


def read_functions(paths):
    functions = defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin:
                functions[cell][pin] = found.group(1)
    return functions


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    insts = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", flags=re.M | re.S)
    for master, name, body in pattern.findall(text):
        conns = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            if net:
                conns[pin] = plain(net)
        insts[plain(name)] = (master, conns)
    return ports, insts


def read_def(path):
    insts = {}
    nets = {}
    ports = {}
    section = None
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
            section = words[0]
            current = None
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            location = (int(place.group(2)), int(place.group(3))) if place else (0, 0)
            insts[name] = (master, location)
        elif section == "PINS" and words[0] == "-":
            current = words[1]
            ports[current] = "INPUT"
            if "DIRECTION" in words:
                ports[current] = words[words.index("DIRECTION") + 1]
        elif section == "PINS" and current and "DIRECTION" in words:
            ports[current] = words[words.index("DIRECTION") + 1]
        elif section == "NETS":
            if words[0] == "-":
                current = words[1]
                nets[current] = []
                rest = line.split(current, 1)[1]
            elif words[0] == "+":
                current = None if "ROUTED" in words or "FIXED" in words else current
                continue
            else:
                rest = line
            if current is not None:
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest):
                    nets[current].append((inst, pin))
                if line.rstrip().endswith(";"):
                    current = None
    return insts, nets, ports


class Design:
    """Drivers, loads and canonical sources of a flat netlist."""

    def __init__(self, insts, nets_of, port_dirs, lef):
        self.insts = insts
        self.lef = lef
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(dict)
        self.output = defaultdict(dict)
        for net, conns in nets_of.items():
            for inst, pin in conns:
                if inst == "PIN":
                    if port_dirs.get(pin, "INPUT").upper() == "INPUT":
                        self.driver[net] = ("PORT", pin)
                    else:
                        self.loads[net].append(("PORT", pin))
                    continue
                master = insts[inst][0]
                if lef[master].get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.output[inst][pin] = net
                else:
                    self.loads[net].append((inst, pin))
                    self.inputs[inst][pin] = net
        self.canon_cache = {}

    def master(self, inst):
        return self.insts[inst][0]

    def source(self, net):
        """Key of the signal on a net, looking through buffers."""
        if net in self.canon_cache:
            return self.canon_cache[net]
        seen = set()
        key = None
        current = net
        while key is None:
            if current in seen or current not in self.driver:
                key = ("NET", current)
                break
            seen.add(current)
            inst, pin = self.driver[current]
            if inst == "PORT":
                key = ("PORT", pin)
                break
            master = self.master(inst)
            if BUFFER.match(master):
                current = self.inputs[inst].get("A")
                if current is None:
                    key = ("NET", net)
                continue
            inner = self.driver.get(self.inputs[inst].get("A"))
            if INVERTER.match(master) and inner and inner[0] != "PORT" and INVERTER.match(self.master(inner[0])):
                current = self.inputs[inner[0]].get("A")
                continue
            tie = TIE.match(master)
            if tie:
                key = ("TIE", tie.group(1))
            elif SEQUENTIAL.match(master) or not master.startswith("sg13g2_"):
                key = ("CELL", inst, pin)
            else:
                key = ("GATE", inst, pin)
        self.canon_cache[net] = key
        return key

    def table(self, net, functions, limit=6):
        """Support and truth table of a net over boundary signals, or None."""
        cache = self.__dict__.setdefault("table_cache", {})
        if net in cache:
            return cache[net]
        cache[net] = None
        support = self.support(net, limit)
        if support is None:
            cache[net] = None
            return None
        width = 1 << len(support)
        mask = (1 << width) - 1
        patterns = {}
        for index, key in enumerate(support):
            pattern = 0
            for row in range(width):
                if row >> index & 1:
                    pattern |= 1 << row
            patterns[key] = pattern
        values = {}

        def value(current):
            key = self.source(current)
            if key in values:
                return values[key]
            if key in patterns:
                result = patterns[key]
            elif key[0] == "TIE":
                result = mask if key[1] == "hi" else 0
            else:
                inst, pin = key[1], key[2]
                text = functions[self.master(inst)][pin]
                local = {name: value(other) for name, other in self.inputs[inst].items()}
                expression = re.sub(r"[A-Za-z_][A-Za-z_0-9]*", lambda m: "local[%r]" % m.group(0), text)
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                result = eval(expression) & mask
            values[key] = result
            return result

        cache[net] = (support, value(net))
        return cache[net]

    def support(self, net, limit):
        cache = self.__dict__.setdefault("support_cache", {})
        if net in cache:
            return cache[net]
        cache[net] = None
        key = self.source(net)
        if key[0] == "TIE":
            result = ()
        elif key[0] != "GATE":
            result = (key,)
        else:
            inst = key[1]
            master = self.master(inst)
            if not self.inputs[inst] or SEQUENTIAL.match(master):
                result = None
            else:
                merged = set()
                result = ()
                for other in self.inputs[inst].values():
                    part = self.support(other, limit)
                    if part is None:
                        merged = None
                        break
                    merged.update(part)
                    if len(merged) > limit:
                        merged = None
                        break
                result = tuple(sorted(merged)) if merged is not None else None
        cache[net] = result
        return result

    def boundary(self, inst):
        master = self.master(inst)
        return SEQUENTIAL.match(master) or TIE.match(master) or not master.startswith("sg13g2_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="pattern of a register whose fan-in cone is ported")
    parser.add_argument("--prefix", default="eco_",
                        help="start of the new cells' and nets' names, clear of an earlier change's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = read_lef(args.lef)
    functions = read_functions(args.liberty)
    sys.setrecursionlimit(100000)

    # new netlist
    port_dirs, new_insts = read_netlist(args.netlist)
    new_nets = defaultdict(list)
    for inst, (master, conns) in new_insts.items():
        for pin, net in conns.items():
            new_nets[net].append((inst, pin))
    for port, direction in port_dirs.items():
        new_nets[port].append(("PIN", port))
    new = Design({k: (v[0], None) for k, v in new_insts.items()}, new_nets,
                 {k: v.upper() for k, v in port_dirs.items()}, lef)

    # placed design, under plain names
    def_insts, def_nets, def_ports = read_def(args.layout)
    db_name = {plain(name): name for name in def_insts}
    db_net_name = {plain(name): name for name in def_nets}
    plain_nets = {plain(net): [(plain(i) if i != "PIN" else i, p) for i, p in conns]
                  for net, conns in def_nets.items()}
    old = Design({plain(k): v for k, v in def_insts.items()}, plain_nets,
                 {plain(k): v for k, v in def_ports.items()}, lef)

    # registers of the cones
    targets = sorted(inst for inst in new_insts
                     if SEQUENTIAL.match(new_insts[inst][0])
                     and any(fnmatch.fnmatchcase(inst, pattern) for pattern in args.register))
    if not targets:
        sys.exit("no register matches %s" % args.register)

    # fan-in cones in the new netlist, leaves first
    order = []
    state = {}

    def visit(inst):
        stack = [(inst, False)]
        while stack:
            current, done = stack.pop()
            if done:
                if state.get(current) != "done":
                    state[current] = "done"
                    order.append(current)
                continue
            if state.get(current):
                continue
            state[current] = "open"
            stack.append((current, True))
            for pin, net in new.inputs[current].items():
                driver = new.driver.get(net)
                if driver and driver[0] != "PORT" and not new.boundary(driver[0]):
                    if not state.get(driver[0]):
                        stack.append((driver[0], False))

    for register in targets:
        pins = ["D"] if register in old.insts else [p for p in new.inputs[register] if p != "CLK"]
        for pin in pins:
            driver = new.driver.get(new.inputs[register].get(pin))
            if driver and driver[0] != "PORT" and not new.boundary(driver[0]):
                visit(driver[0])

    # gates of the placed design by function and inputs
    def signature(design, inst, key_of):
        master = design.master(inst)
        pins = sorted(design.inputs[inst].items())
        keys = [(pin, key_of(net)) for pin, net in pins]
        if any(key is None for _, key in keys):
            return None
        if SYMMETRIC.match(family(master)):
            keys = sorted(("*", key) for _, key in keys)
        outputs = tuple(sorted(design.output[inst]))
        return (family(master), outputs, tuple(keys))

    index = {}
    for inst in old.insts:
        master = old.master(inst)
        if old.boundary(inst) or BUFFER.match(master) or NO_OUTPUT.match(master) or not lef[master]:
            continue
        key = signature(old, inst, old.source)
        if key:
            index.setdefault(key, inst)

    # gates of the placed design by the function of small cones
    known = set()
    for inst in old.insts:
        if not old.boundary(inst) and inst in old.output:
            known.add(inst)
    tables = {}
    for inst in sorted(known):
        master = old.master(inst)
        if BUFFER.match(master) or NO_OUTPUT.match(master) or len(old.output[inst]) != 1:
            continue
        net = next(iter(old.output[inst].values()))
        if old.source(net)[0] != "GATE":
            continue
        table = old.table(net, functions)
        if table and table[0]:
            tables.setdefault(table, net)

    # new signals as keys of the placed design
    mapped = {}

    def new_key(net):
        if net in mapped:
            return mapped[net]
        key = new.source(net)
        if key[0] == "CELL":
            if key[1] not in old.insts:
                return ("NEW", key[1], key[2]) if key[1] in targets else None
            return key
        if key[0] in ("PORT", "TIE"):
            return key
        if key[0] == "GATE" and key[1] in mapped_gates:
            return mapped_gates[key[1]].get(key[2])
        return None

    mapped_gates = {}
    for inst in order:
        master = new.master(inst)
        if BUFFER.match(master):
            continue
        key = signature(new, inst, new_key)
        match = index.get(key) if key and all(k[1][0] != "NEW" for k in key[2]) else None
        same = None
        if not match and len(new.output[inst]) == 1:
            table = new.table(next(iter(new.output[inst].values())), functions)
            if table and all(k[0] != "CELL" or k[1] in old.insts for k in table[0]):
                same = tables.get(table)
        if match:
            mapped_gates[inst] = {pin: old.source(net) for pin, net in old.output[match].items()}
        elif same:
            mapped_gates[inst] = {pin: old.source(same) for pin in new.output[inst]}
        else:
            mapped_gates[inst] = {pin: ("NEW", inst, pin) for pin in new.output[inst]}

    # nets in Tcl terms: an existing signal or a new net
    def reference(net):
        key = new_key(net)
        if key is None:
            sys.exit("no source for net %s" % net)
        if key[0] == "NEW":
            return "new %s%s_%s" % (args.prefix, re.sub(r"\W", "_", key[1]).strip("_"), key[2])
        if key[0] == "TIE":
            return "tie %s" % key[1]
        if key[0] == "PORT":
            nets = [n for n, d in old.driver.items() if d == ("PORT", key[1])]
        elif key[0] in ("CELL", "GATE"):
            nets = [old.output[key[1]].get(key[2])]
        else:
            nets = [key[1]]
        if not nets or nets[0] is None:
            sys.exit("signal %s is not in the design" % (key,))
        return "old {%s}" % db_net_name[nets[0]]

    def tcl_name(inst):
        return args.prefix + re.sub(r"\W", "_", inst).strip("_")

    # registers first, then the new gates that they reach
    needed = []
    wanted = set()

    def want(net):
        key = new_key(net)
        if key and key[0] == "NEW" and key[1] not in wanted and key[1] not in targets:
            wanted.add(key[1])
            needed.append(key[1])

    register_lines = []
    changed = 0
    for register in targets:
        d_net = new.inputs[register]["D"]
        goal = new_key(d_net)
        if register in old.insts:
            present = old.source(old.inputs[register].get("D", ""))
            if goal == present:
                continue
            changed += 1
            want(d_net)
            register_lines.append("    {{%s} {} {{D {%s}}}}" % (db_name[register], reference(d_net)))
        else:
            conns = sorted(new.inputs[register].items()) + sorted(new.output[register].items())
            for pin, net in conns:
                if pin != "CLK":
                    want(net)
            pins = ["{%s {%s}}" % (pin, reference(net)) for pin, net in conns if pin != "CLK"]
            name = register.replace("[", "\\[").replace("]", "\\]")
            register_lines.append("    {{%s} %s {%s}}" % (name, new.master(register), " ".join(pins)))

    cell_lines = []
    position = 0
    while position < len(needed):
        inst = needed[position]
        position += 1
        for net in new.inputs[inst].values():
            want(net)
    for inst in [i for i in order if i in wanted]:
        pins = []
        for pin, net in sorted(new.inputs[inst].items()) + sorted(new.output[inst].items()):
            pins.append("{%s {%s}}" % (pin, reference(net)))
        cell_lines.append("    {%s %s {%s}}" % (tcl_name(inst), new.master(inst), " ".join(pins)))

    lines = ["set eco_cells {"] + cell_lines + ["}", "set eco_registers {"] + register_lines + ["}"]

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("cone gates %d, reused %d, added %d; registers %d, reconnected %d, created %d" % (
        len(order), len(order) - len(wanted), len(wanted), len(targets), changed,
        len([r for r in targets if r not in old.insts])))


if __name__ == "__main__":
    main()
