#!/usr/bin/env python3
# usage: hold_buffers.py FINAL.def
# counts the hold buffers of a routed DEF, those that drive an SRAM input, and
# those on a chain of hold buffers that ends at one

import re
import sys
from collections import defaultdict


def main():
    text = open(sys.argv[1]).read()
    try:
        components = text[text.index("\nCOMPONENTS") : text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS") : text.index("END NETS")]
    except ValueError:
        sys.exit(f"{sys.argv[1]}: no COMPONENTS or NETS section")

    holds = set(re.findall(r"^\s*- (hold\d+) ", components, re.M))
    loads = defaultdict(set)
    at_sram = set()
    for statement in nets.split("\n    - ")[1:]:
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(";")[0])
        drivers = [inst for inst, pin in pins if inst in holds and pin == "X"]
        for driver in drivers:
            for inst, pin in pins:
                if inst == driver:
                    continue
                loads[driver].add(inst)
                if re.match(r"u_\w+\.g_macro\.u_macro$", inst.replace("\\", "")):
                    at_sram.add(driver)

    chained = set(at_sram)
    grown = True
    while grown:
        grown = False
        for hold in holds - chained:
            if loads[hold] & chained:
                chained.add(hold)
                grown = True

    print(f"{sys.argv[1]}: {len(holds)} hold buffers, {len(at_sram)} drive an SRAM input, "
          f"{len(chained)} on chains that end at one")


if __name__ == "__main__":
    main()
