#!/usr/bin/env python3
# ============================================================================
# compare_routes.py  Layers and nets that differ between two DEF files
# ============================================================================
"""Compares the components, pins and net wiring of two DEF files of one
design and prints, for every net whose wiring differs, the layers of the
wiring that it lost and gained. Exits 1 when the components or pins differ,
or when either file cannot be read."""

import argparse
import re
import sys

LAYER = re.compile(r'\b(Metal[1-5]|TopMetal[12]|Via[1-4]|TopVia[12]|Cont)\b')


def sections(path):
    text = open(path).read()
    result = {}
    for name in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS'):
        match = re.search(rf'^{name} \d+ ;(.*?)^END {name}', text, re.S | re.M)
        if not match:
            sys.exit(f'compare_routes: FAIL, no {name} section in {path}')
        result[name] = match.group(1)
    return result


def nets(body):
    table = {}
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement.startswith('- '):
            continue
        name = statement.split()[1]
        table[name] = statement
    return table


def layers(statement):
    """Wiring of a net by layer: the sorted segments and vias on each"""
    table = {}
    routing = statement.split('+ ROUTED', 1)
    if len(routing) < 2:
        return table
    for piece in re.split(r'\bNEW\b', routing[1]):
        tokens = piece.split()
        if not tokens:
            continue
        table.setdefault(tokens[0], []).append(' '.join(tokens))
        for via in re.findall(r'\b(\w*[Vv]ia\w*)\b', piece):
            table.setdefault(via, []).append(' '.join(tokens))
    return {layer: sorted(pieces) for layer, pieces in table.items()}


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('before')
parser.add_argument('after')
arguments = parser.parse_args()

before = sections(arguments.before)
after = sections(arguments.after)
status = 0
for name in ('COMPONENTS', 'PINS', 'SPECIALNETS'):
    same = before[name] == after[name]
    print(f'{name.lower():12s} {"same" if same else "DIFFER"}')
    if not same and name != 'SPECIALNETS':
        status = 1

old = nets(before['NETS'])
new = nets(after['NETS'])
changed = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
touched = {}
for name in changed:
    lost = layers(old.get(name, ''))
    gained = layers(new.get(name, ''))
    differ = [layer for layer in sorted(set(lost) | set(gained)) if lost.get(layer) != gained.get(layer)]
    print(f'net {name}: ' + ', '.join(f'{layer} {len(lost.get(layer, []))}->{len(gained.get(layer, []))}'
                                       for layer in differ))
    for layer in differ:
        touched[layer] = touched.get(layer, 0) + 1
print(f'compare_routes: {len(changed)} nets differ; layers changed: '
      + (', '.join(f'{layer} ({count} nets)' for layer, count in sorted(touched.items())) or 'none'))
sys.exit(status)
