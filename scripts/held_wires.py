#!/usr/bin/env python3
"""Compares the routed wires of two DEFs net by net and fails if a held net changed."""
import argparse
import re
import sys


def read_routes(path):
    """Wiring of each regular net as a set of its segment and via lines."""
    routes = {}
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
                return routes
            if stripped.startswith('- '):
                net = stripped.split()[1]
                routes[net] = set()
                stripped = stripped.split('+', 1)[1] if '+' in stripped else ''
            for part in re.split(r'\b(?:ROUTED|NEW)\b', stripped)[1:]:
                routes[net].add(' '.join(part.replace(';', '').split()))
    raise SystemExit(f'{path}: no complete NETS section')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('held', help='file with one held net name a line')
    args = parser.parse_args()

    held = [line.split()[0] for line in open(args.held) if line.strip()]
    if not held:
        raise SystemExit(f'{args.held}: no held net listed')
    before = read_routes(args.before)
    after = read_routes(args.after)
    changed = sorted(net for net in set(before) | set(after) if before.get(net) != after.get(net))
    broken = [net for net in held if net not in before or net not in after or before[net] != after[net]]
    print(f'nets {len(after)}, changed {len(changed)}, held {len(held)}, held and changed {len(broken)}')
    for net in changed[:40]:
        print(f'  changed {net}{" (held)" if net in broken else ""}')
    if broken:
        print(f'FAIL held nets changed: {" ".join(broken[:20])}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
