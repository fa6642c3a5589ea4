#!/usr/bin/env python3
import argparse
import re
import sys

VIA_NAME = re.compile(r'\)\s+(\S+)\s*(?:;|$)')


def fail(message):
    sys.exit(f'splice_routes: {message}')


def net_entries(lines, path):
    # NETS entries by name, as (first line, line after the last)
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith('NETS '))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith('END NETS'))
    except StopIteration:
        fail(f'{path} has no NETS section')
    entries = {}
    index = start + 1
    while index < end:
        first = index
        name = lines[index].split()[1]
        while not lines[index].rstrip().endswith(';'):
            index += 1
        index += 1
        entries[name] = (first, index)
    return entries


def via_names(lines):
    names = set()
    inside = False
    for line in lines:
        if line.startswith('VIAS '):
            inside = True
        elif line.startswith('END VIAS'):
            break
        elif inside and line.lstrip().startswith('- '):
            names.add(line.split()[1])
    return names


parser = argparse.ArgumentParser()
parser.add_argument('--patched', required=True)
parser.add_argument('--routed', required=True)
parser.add_argument('--nets', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

with open(args.patched, newline='') as file:
    patched = file.readlines()
with open(args.routed, newline='') as file:
    routed = file.readlines()
with open(args.nets) as file:
    names = [line.strip() for line in file if line.strip()]

patched_entries = net_entries(patched, args.patched)
routed_entries = net_entries(routed, args.routed)
for name in names:
    if name not in patched_entries:
        fail(f'{name} is not in {args.patched}')
    if name not in routed_entries:
        fail(f'{name} is not in {args.routed}')

# routed entries
# a via that the router generated is defined in the routed DEF alone, so an
# entry that uses one is refused
new_vias = via_names(routed) - via_names(patched)
replacement = {}
for name in names:
    first, last = routed_entries[name]
    entry = routed[first:last]
    # a net left with one pin, such as an old register input, needs no wire
    pins = sum(line.count('(') for line in entry if '+ ROUTED' not in line and 'NEW' not in line)
    if not any('+ ROUTED' in line for line in entry) and pins > 1:
        fail(f'{name} has no routing in {args.routed}')
    for line in entry:
        match = VIA_NAME.search(line)
        if match and match.group(1) in new_vias:
            fail(f'{name} uses via {match.group(1)}, which {args.patched} does not define')
    replacement[patched_entries[name][0]] = (patched_entries[name][1], entry)

output = []
index = 0
while index < len(patched):
    if index in replacement:
        index, entry = replacement[index]
        output.extend(entry)
    else:
        output.append(patched[index])
        index += 1
with open(args.out, 'w', newline='') as file:
    file.writelines(output)
print(f'spliced {len(names)} nets into {args.out}')
