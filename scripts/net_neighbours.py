#!/usr/bin/env python3
"""Wire length by layer of the given nets in a routed DEF, and their neighbours by parallel run."""
import argparse
import collections
import re
import sys

SEGMENT = re.compile(r'(?:ROUTED|NEW)\s+(\S+)\s+(?:\S+\s+)?\(\s*(\d+)\s+(\d+)[^)]*\)\s*\(\s*(\*|\d+)\s+(\*|\d+)[^)]*\)')


def read_segments(path):
    """Yield (net, layer, x1, y1, x2, y2) for every two-point wire segment of the regular nets."""
    in_nets = False
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith('NETS '):
                in_nets = True
                continue
            if not in_nets:
                continue
            if stripped.startswith('END NETS'):
                return
            if stripped.startswith('- '):
                net = stripped.split()[1]
            for layer, x1, y1, x2, y2 in SEGMENT.findall(stripped):
                x2 = x1 if x2 == '*' else x2
                y2 = y1 if y2 == '*' else y2
                yield net, layer, int(x1), int(y1), int(x2), int(y2)
    if in_nets:
        raise SystemExit(f'{path}: NETS section does not end')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('nets', nargs='+')
    parser.add_argument('--dbu', type=int, default=1000)
    parser.add_argument('--distance', type=float, default=1.0, help='largest centre distance of a neighbour, um')
    parser.add_argument('--count', type=int, default=5)
    args = parser.parse_args()

    victims = set(args.nets)
    reach = int(args.distance * args.dbu)
    own = collections.defaultdict(list)
    buckets = collections.defaultdict(list)
    bucket = 20 * args.dbu
    segments = list(read_segments(args.def_file))
    if not segments:
        raise SystemExit(f'{args.def_file}: no routed segment read')
    for net, layer, x1, y1, x2, y2 in segments:
        if net in victims:
            own[net].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    missing = victims - set(own)
    if missing:
        raise SystemExit(f'not routed in {args.def_file}: {" ".join(sorted(missing))}')
    for net, layer, x1, y1, x2, y2 in segments:
        box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        for bx in range(box[0] // bucket, box[2] // bucket + 1):
            for by in range(box[1] // bucket, box[3] // bucket + 1):
                buckets[(layer, bx, by)].append((net, box))

    for victim in args.nets:
        lengths = collections.Counter()
        runs = collections.Counter()
        for layer, xl, yl, xh, yh in own[victim]:
            horizontal = (xh - xl) >= (yh - yl)
            lengths[layer] += max(xh - xl, yh - yl)
            seen = set()
            for bx in range((xl - reach) // bucket, (xh + reach) // bucket + 1):
                for by in range((yl - reach) // bucket, (yh + reach) // bucket + 1):
                    for net, (axl, ayl, axh, ayh) in buckets.get((layer, bx, by), []):
                        if net == victim or (net, axl, ayl, axh, ayh) in seen:
                            continue
                        seen.add((net, axl, ayl, axh, ayh))
                        if horizontal and ayl == ayh and 0 < abs(ayl - yl) <= reach:
                            runs[net] += max(0, min(xh, axh) - max(xl, axl))
                        elif not horizontal and axl == axh and 0 < abs(axl - xl) <= reach:
                            runs[net] += max(0, min(yh, ayh) - max(yl, ayl))
        layers = ' '.join(f'{layer}:{lengths[layer] / args.dbu:.0f}' for layer in sorted(lengths))
        total = sum(lengths.values()) / args.dbu
        parallel = sum(runs.values()) / args.dbu
        neighbours = ' '.join(f'{net}:{run / args.dbu:.0f}' for net, run in runs.most_common(args.count) if run)
        print(f'{victim} length {total:.0f} um ({layers}) parallel within {args.distance} um {parallel:.0f} um; {neighbours}')


if __name__ == '__main__':
    sys.exit(main())
