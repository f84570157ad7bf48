#!/usr/bin/env python3
"""Compares the nets that carry a non-default routing rule in each DEF with the list that the flow
assigned, and fails on any difference."""
import argparse
import re
import sys

NET = re.compile(r'^\s*- (\S+)')
RULE = re.compile(r'\+ NONDEFAULTRULE (\S+)')
SEGMENT = re.compile(r'(?:ROUTED|NEW) \S+ \( (\d+) (\d+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)')


def ruled(path, lengths=None):
    """Each ruled net's rule; with a dict given, also each net's routed length in database units."""
    rules = {}
    in_nets = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('NETS '):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith('END NETS'):
                return rules
            match = NET.match(line)
            if match:
                net = match.group(1)
            match = RULE.search(line)
            if match:
                rules[net] = match.group(1)
            match = SEGMENT.search(line)
            if match and lengths is not None:
                x0, y0 = int(match.group(1)), int(match.group(2))
                x1 = x0 if match.group(3) == '*' else int(match.group(3))
                y1 = y0 if match.group(4) == '*' else int(match.group(4))
                lengths[net] = lengths.get(net, 0) + abs(x1 - x0) + abs(y1 - y0)
    raise SystemExit(f'{path}: no complete NETS section')


def units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                return int(match.group(1))
    raise SystemExit(f'{path}: no UNITS DISTANCE MICRONS')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reference', help='file of "net rule" lines that the flow wrote')
    parser.add_argument('layouts', nargs='+')
    args = parser.parse_args()

    reference = {}
    for line in open(args.reference):
        if line.strip():
            net, rule = line.split()
            reference[net] = rule
    if not reference:
        raise SystemExit(f'{args.reference}: no ruled net listed')
    counts = {}
    for rule in reference.values():
        counts[rule] = counts.get(rule, 0) + 1
    print(f'reference {args.reference}: ' + ', '.join(f'{rule} {count}' for rule, count in sorted(counts.items())))
    failed = False
    for layout in args.layouts:
        lengths = {}
        found = ruled(layout, lengths)
        per_um = units(layout)
        wire = {}
        for net, rule in found.items():
            count, length = wire.get(rule, (0, 0))
            wire[rule] = (count + 1, length + lengths.get(net, 0))
        print(f'{layout}: routed wire ' + ', '.join(f'{rule} {count} nets {length / per_um / 1000:.1f} mm'
                                                   for rule, (count, length) in sorted(wire.items())))
        missing = sorted(net for net in reference if found.get(net) != reference[net])
        extra = sorted(net for net in found if net not in reference)
        if missing or extra:
            failed = True
            print(f'FAIL {layout}: {len(missing)} nets lost or changed their rule ({" ".join(missing[:10])}), '
                  f'{len(extra)} nets gained one ({" ".join(extra[:10])})')
        else:
            print(f'{layout}: the same {len(found)} ruled nets')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
