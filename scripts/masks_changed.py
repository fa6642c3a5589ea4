#!/usr/bin/env python3
"""Mask layers that a change altered, read from the DEFs of the base and of
the revision.

usage: masks_changed.py BASE.def REVISION.def --lef TECH.lef [--lef ...] [--out FILE]

Every routed wire, patch and via of every net, signal and special, is taken
as a shape on its layers (a via on its cut layer and the two metals that it
joins, from the VIA definitions of the LEFs and the DEF). The layers on which
the two DEFs' shape sets differ are the altered masks. Components are
compared too (name, master, place, orientation): a change there would alter
the front-end masks, and is reported as such. Exits 1 if a DEF section that
it needs is missing.
"""

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def via_layers(lef_paths, def_text):
    layers = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*VIA\s+(\S+).*?^\s*END\s+\1", text, flags=re.S | re.M | re.I):
            layers[match.group(1)] = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0), flags=re.M | re.I)))
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, flags=re.S | re.M)
    if section:
        for entry in re.split(r"\n\s*- ", section.group(1))[1:]:
            name = entry.split(None, 1)[0]
            found = re.search(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
            if found:
                layers[name] = sorted(found.groups())
            else:
                layers[name] = sorted(set(re.findall(r"\+ RECT\s+(\S+)", entry)))
    return layers


def shapes(def_text, section_name, vias):
    """Shapes by layer: (net, text of the shape) with every '*' resolved."""
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section_name, section_name), def_text, flags=re.S | re.M)
    if not match:
        raise SystemExit("missing: section %s" % section_name)
    by_layer = defaultdict(set)
    per_net = defaultdict(set)
    for entry in re.split(r"\n\s*- ", match.group(1))[1:]:
        name = entry.split(None, 1)[0]
        # each routing statement starts at ROUTED, FIXED, COVER, SHAPE or NEW
        for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", entry)[1:]:
            statement = re.sub(r"\+ (SHAPE|STYLE|MASK)\s+\S+", "", statement)
            statement = statement.split(" + ")[0].strip().rstrip(";").strip()
            words = statement.split()
            if not words:
                continue
            layer = words[0]
            x = y = None
            coords = []
            for px, py, _ in POINT.findall(statement.split("RECT")[0]):
                x = x if px == "*" else px
                y = y if py == "*" else py
                coords.append("%s,%s" % (x, y))
            rest = statement.split(")")[-1].strip()
            rect = re.search(r"RECT\s*\(([^)]*)\)", statement)
            text = " ".join([layer] + coords + ([rect.group(1).strip()] if rect else []))
            layers = {layer}
            if rest and not rect and rest.split()[0] in vias:
                layers |= set(vias[rest.split()[0]])
                text += " " + rest.split()[0]
            for one in layers:
                by_layer[one].add((name, text))
            per_net[name].add(text)
    return by_layer, per_net


def components(def_text):
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", def_text, flags=re.S | re.M)
    if not match:
        raise SystemExit("missing: section COMPONENTS")
    return {" ".join(entry.split()) for entry in match.group(1).split(";") if entry.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()
    base_text = open(args.base).read()
    revision_text = open(args.revision).read()
    vias = via_layers(args.lef, base_text)
    vias.update(via_layers([], revision_text))

    lines = []
    altered = []
    rerouted = set()
    for section in ("NETS", "SPECIALNETS"):
        base_layers, base_nets = shapes(base_text, section, vias)
        new_layers, new_nets = shapes(revision_text, section, vias)
        for layer in sorted(set(base_layers) | set(new_layers)):
            removed = base_layers[layer] - new_layers[layer]
            added = new_layers[layer] - base_layers[layer]
            if removed or added:
                altered.append(layer)
                lines.append("%-12s %-9s %6d shapes removed, %6d added, %5d nets"
                             % (section, layer, len(removed), len(added),
                                len({n for n, _ in removed | added})))
        for net in set(base_nets) | set(new_nets):
            if base_nets.get(net, set()) != new_nets.get(net, set()):
                rerouted.add((section, net))
    base_components = components(base_text)
    new_components = components(revision_text)
    component_change = len(base_components ^ new_components)
    lines.append("components: %d in the base, %d in the revision, %d entries differ%s"
                 % (len(base_components), len(new_components), component_change,
                    " (front-end masks altered)" if component_change else ""))
    lines.append("nets rerouted: %d signal, %d special"
                 % (sum(1 for s, _ in rerouted if s == "NETS"), sum(1 for s, _ in rerouted if s == "SPECIALNETS")))
    lines.append("masks altered: %s" % (" ".join(sorted(set(altered))) or "none"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
