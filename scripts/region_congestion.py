#!/usr/bin/env python3
"""Global-route demand against track capacity at the bank channel mouths, the inside corner and the
way past the column enable bank, from the route guides and the macros' places in the DEF."""
import argparse
import collections
import os
import re
import sys

PITCH = {'Metal2': 0.48, 'Metal3': 0.42, 'Metal4': 0.48, 'Metal5': 0.42}
HORIZONTAL = {'Metal2': False, 'Metal3': True, 'Metal4': False, 'Metal5': True}
# Tracks that one net of a rule takes: double spacing blocks a track beside it, double width one more.
WEIGHT = {'clock_rule': {'Metal2': 2, 'Metal3': 2, 'Metal4': 3, 'Metal5': 3},
          'reset_rule': {'Metal2': 2, 'Metal3': 2, 'Metal4': 2, 'Metal5': 2}}
MOUTH_DEPTH = 40.0
PASSAGE_MARGIN = 50.0
CORNER_SIZE = 100.0


def macro_sizes(lef_folder):
    sizes = {}
    for name in os.listdir(lef_folder):
        if not name.startswith('RM_IHPSG13') or not name.endswith('.lef'):
            continue
        text = open(os.path.join(lef_folder, name)).read()
        match = re.search(r'MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)', text, re.S)
        if match:
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_def(path, sizes):
    """Die corners (um), notch corner and the macros' boxes by name."""
    text = open(path).read()
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [(int(x) / dbu, int(y) / dbu) for x, y in
           re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', re.search(r'DIEAREA(.*?);', text, re.S).group(1))]
    macros = {}
    for name, master, x, y in re.findall(r'^\s*- (\S+) (RM_IHPSG13\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)', text, re.M):
        width, height = sizes[master]
        macros[name.replace('\\', '')] = (master, int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height)
    return die, macros


def regions(die, macros, window='512x64', count=8):
    banks = sorted((box for box in macros.values() if window in box[0]), key=lambda box: (box[1], box[2]))
    enables = [box for box in macros.values() if '64x64' in box[0]]
    if len(banks) != count or len(enables) != 1:
        raise SystemExit(f'found {len(banks)} {window} macros and {len(enables)} column enable banks, not {count} and 1')
    width = max(x for x, _ in die)
    west = sorted((box for box in banks if box[1] < width / 2), key=lambda box: box[2])
    east = sorted((box for box in banks if box[1] >= width / 2), key=lambda box: box[2])
    found = []
    for side, stack in (('west', west), ('east', east)):
        for lower, upper in zip(stack, stack[1:]):
            # An 80 um channel between places on the database grid can read a hair short in floating point.
            if upper[2] - lower[4] < 80 - 0.01:
                continue
            x = lower[3] if side == 'west' else lower[1] - MOUTH_DEPTH
            found.append((f'{side} channel mouth y {lower[4]:.0f}-{upper[2]:.0f}', x, lower[4], x + MOUTH_DEPTH, upper[2]))
    # The inside corner is the die's only vertex that is neither at x = 0 or W nor at y = 0 or H.
    height = max(y for _, y in die)
    corner = [(x, y) for x, y in die if 0 < x < width and 0 < y < height]
    if len(corner) != 1:
        raise SystemExit(f'found {len(corner)} inside corners, not 1')
    cx, cy = corner[0]
    found.append(('inside corner', cx - CORNER_SIZE, cy - CORNER_SIZE, cx, cy + CORNER_SIZE))
    enable = enables[0]
    east_left = min(box[1] for box in east)
    found.append(('past the column enable bank', enable[3] - PASSAGE_MARGIN, enable[2] - PASSAGE_MARGIN, east_left,
                  enable[4] + PASSAGE_MARGIN))
    return found


def read_overflow(path):
    """Gcells over their adjusted capacity in the global router's congestion report: centre, excess, nets."""
    entries = []
    text = open(path).read()
    for block in text.split('violation type:')[1:]:
        box = re.search(r'bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)', block)
        usage = re.search(r'capacity:(\d+) usage:(\d+)', block)
        if not box or not usage:
            raise SystemExit(f'{path}: entry not parsed: {block[:200]}')
        xl, yl, xh, yh = (float(value) for value in box.groups())
        nets = re.findall(r'net:(\S+)', block)
        entries.append(((xl + xh) / 2, (yl + yh) / 2, int(usage.group(2)) - int(usage.group(1)), nets))
    return entries


def read_guides(path):
    net = None
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 1 and parts[0] not in '()':
                net = parts[0]
            elif len(parts) == 5:
                yield net, parts[4], tuple(int(value) / 1000.0 for value in parts[:4])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('guides')
    parser.add_argument('--rules', help='file of "net rule" lines')
    parser.add_argument('--congestion', help="the global router's congestion report")
    parser.add_argument('--window', default='512x64', help='size in the window macros\' name')
    parser.add_argument('--window-macros', type=int, default=8)
    parser.add_argument('--lef-folder', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/ihp-sg13g2/lef'))
    args = parser.parse_args()

    die, macros = read_def(args.def_file, macro_sizes(args.lef_folder))
    boxes = regions(die, macros, args.window, args.window_macros)
    rules = {}
    if args.rules:
        for line in open(args.rules):
            if line.strip():
                net, rule = line.split()
                rules[net] = rule
    demand = collections.defaultdict(float)
    ruled = collections.defaultdict(float)
    count = 0
    for net, layer, (xl, yl, xh, yh) in read_guides(args.guides):
        count += 1
        if layer not in PITCH:
            continue
        # Boxes of a single gcell are pin access and turns, not runs along the layer.
        if (xh - xl if HORIZONTAL[layer] else yh - yl) <= (yh - yl if HORIZONTAL[layer] else xh - xl):
            continue
        weight = WEIGHT.get(rules.get(net), {}).get(layer, 1)
        for index, (_, rxl, ryl, rxh, ryh) in enumerate(boxes):
            if HORIZONTAL[layer]:
                if ryl <= (yl + yh) / 2 < ryh:
                    length = max(0.0, min(xh, rxh) - max(xl, rxl))
                else:
                    continue
            else:
                if rxl <= (xl + xh) / 2 < rxh:
                    length = max(0.0, min(yh, ryh) - max(yl, ryl))
                else:
                    continue
            demand[(index, layer)] += weight * length
            if net in rules:
                ruled[(index, layer)] += weight * length
    if not count:
        raise SystemExit(f'{args.guides}: no guide read')

    overflow = read_overflow(args.congestion) if args.congestion else None
    print('region [box in um]: guide length along each layer as a share of its tracks (of it, ruled nets)'
          + ('; gcells over the adjusted capacity, excess tracks, those with a ruled net' if overflow is not None else ''))
    placed = set()
    for index, (name, xl, yl, xh, yh) in enumerate(boxes):
        cells = []
        for layer in PITCH:
            span = (yh - yl) if HORIZONTAL[layer] else (xh - xl)
            along = (xh - xl) if HORIZONTAL[layer] else (yh - yl)
            tracks = span / PITCH[layer] * along
            cells.append(f'{layer} {100 * demand[(index, layer)] / tracks:3.0f}% ({100 * ruled[(index, layer)] / tracks:.0f}%)')
        line = f'{name} [{xl:.0f} {yl:.0f} {xh:.0f} {yh:.0f}]: ' + ', '.join(cells)
        if overflow is not None:
            inside = [entry for entry in overflow if xl <= entry[0] < xh and yl <= entry[1] < yh]
            placed.update(id(entry) for entry in inside)
            with_rule = sum(1 for entry in inside if any(net in rules for net in entry[3]))
            line += f'; over {len(inside)}, excess {sum(entry[2] for entry in inside)}, ruled {with_rule}'
        print(line)
    if overflow is not None:
        rest = [entry for entry in overflow if id(entry) not in placed]
        with_rule = sum(1 for entry in rest if any(net in rules for net in entry[3]))
        print(f'elsewhere: over {len(rest)}, excess {sum(entry[2] for entry in rest)}, ruled {with_rule}')


if __name__ == '__main__':
    sys.exit(main())
