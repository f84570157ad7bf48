#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

# TARGETS
NOTCH_X = 0.6                      # share of the width where the notch starts
NOTCH_Y = 0.55                     # share of the height where the notch starts
START_UTILIZATION = (0.50, 0.54)   # cells and macros over the core of the L, at the floorplan
PLACED_UTILIZATION = 0.70          # most after scan, port buffers and repair
HALO = 20.0                        # least space between a macro and a standard cell, um
MARGIN = 7.56                      # die edge to core, um
SITE_WIDTH = 0.48
GRID = 0.005                       # manufacturing grid, um
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1"}
CORE_CHAINS = 8
ENABLE_BANK = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SOUTH_PORTS = re.compile(r"^(ring_|clk_|rst_|scan_|test_mode)")
SPARE_REACH = 100.0                # most from a register's centre to the nearest spare group, um
SPARE = re.compile(r"^(spare_g\d+)_")
REGISTER = re.compile(r"^sg13g2_s?df")

# The east stack's traffic to the inside corner passes between the column enable bank and the stack on
# Metal4, which at the router's adjusted capacity needs about 310 um for the 550 nets measured there, plus
# both halos. A wider way takes the bank's read data further from the merge stage, and at 400 um global
# routing was already worse again.
EAST_TRAFFIC = 527 + 23            # nets
METAL4_PITCH = 0.48
METAL4_ADJUSTMENT = 0.15
DERIVED_WAY = EAST_TRAFFIC * METAL4_PITCH / (1.0 - METAL4_ADJUSTMENT) + 2 * HALO

# DERIVATIVES
# A and its steppings hold one 512x64 macro a bank, with channels and the way judged by range. F splits
# each bank into two 256x64 halves facing a channel of their own, and its outline script derives the
# channel, the way and the width, so F is held to the derived figures.
DERIVATIVES = {
    "a": {
        "window_bank": "RM_IHPSG13_1P_512x64_c2_bm_bist",
        "halves": 1,
        "channel": (80.0, 120.0),  # pin edge to pin edge in a facing pair, um
        "way": (330.0, 380.0),     # column enable bank's east edge to the east stack, um
        "die_box": None,
    },
    "f": {
        "window_bank": "RM_IHPSG13_1P_256x64_c2_bm_bist",
        "halves": 2,
        "channel": None,           # CHANNEL_UM, as the outline script takes it
        "way": None,               # DERIVED_WAY, or wider where the core's notch edge binds
        "die_box": 5300000.0,      # most for the die's bounding box, um2
    },
}
DERIVATIVE = DERIVATIVES["a"]
WINDOW_BANK = DERIVATIVE["window_bank"]
HALF = re.compile(r"gen_bank\[(\d+)\]\..*u_(lower|upper)$")

failures = []
counts = {}


def fail(message, kind=None):
    kind = kind or message
    counts[kind] = counts.get(kind, 0) + 1
    if counts[kind] <= 5:
        failures.append(message)
    elif counts[kind] == 6:
        failures.append(f"and more: {kind}")


# LEF
def read_lef(paths):
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, directions


# DEF
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special": []}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    design["die"] = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None
        design["components"][unescape(name)] = (master, location)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for block in section.split("\n    - ")[0:]:
        block = block.strip().lstrip("- ")
        if not block:
            continue
        name = unescape(block.split()[0])
        layer = re.search(r"\+ LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        special = "+ SPECIAL" in block
        if layer and place:
            design["pins"][name] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units, special)
        else:
            design["pins"][name] = (None, None, None, special)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)(.*?);", section.group(1), re.S):
            name, connections, rest = match.groups()
            pins = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest))
            design["nets"][unescape(name)] = (pins, layers)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)[^(]*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", section.group(1)):
            layer, width, points = match.groups()
            if int(width) == 0:
                continue
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            xs, ys, previous = [], [], (None, None)
            for x, y in coordinates:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                previous = (x, y)
                xs.append(x / units)
                ys.append(y / units)
            half = int(width) / units / 2
            design["special"].append((layer, min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))
    return design


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def on_grid(value):
    return abs(value / GRID - round(value / GRID)) < 1e-6


# CHECKS
def check(design, sizes, directions, stage, flow_folder):
    die = design["die"]
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    notch_x, notch_y = NOTCH_X * width, NOTCH_Y * height
    expected = {(0.0, 0.0), (width, 0.0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0.0, height)}
    if len(die) != 6 or any(min(abs(x - ex) + abs(y - ey) for ex, ey in expected) > 1.0 for x, y in die):
        fail(f"outline is not the L with its notch from {NOTCH_X} W and {NOTCH_Y} H: {die}")
    notch = (notch_x, notch_y, width, height)

    boxes, macros, cells = {}, {}, {}
    unplaced_area = [0.0]
    for name, (master, location) in design["components"].items():
        size = sizes.get(master)
        if location is None:
            if stage != "floorplan" or master in (WINDOW_BANK, ENABLE_BANK):
                fail(f"{name} is not placed", "unplaced instances")
            elif size:
                unplaced_area[0] += size[0] * size[1]
            continue
        x, y, orient = location
        if size is None:
            fail(f"{name}: no LEF size for {master}")
            continue
        w, h = size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])
        boxes[name] = (x, y, x + w, y + h)
        if master in (WINDOW_BANK, ENABLE_BANK):
            macros[name] = (master, orient)
        else:
            cells[name] = master

    # Utilization of the L
    rows = design["rows"]
    if not rows:
        fail("no placement rows")
        return
    row_height = sizes.get("CoreSite", (0.48, 3.78))[1]
    core_left = min(r[0] for r in rows)
    core_bottom = min(r[1] for r in rows)
    core_right = max(r[2] for r in rows)
    core_top = max(r[1] for r in rows) + row_height
    core_notch_x = max(r[2] for r in rows if r[1] >= notch_y)
    core_notch_y = max(r[1] for r in rows if r[2] > notch_x) + row_height
    core_area = (core_right - core_left) * (core_top - core_bottom) - (core_right - core_notch_x) * (core_top - core_notch_y)
    used = sum((box[2] - box[0]) * (box[3] - box[1]) for name, box in boxes.items()
               if not design["components"][name][0].startswith(("sg13g2_fill", "sg13g2_decap"))) + unplaced_area[0]
    utilization = used / core_area
    print(f"utilization of the L {100 * utilization:.1f}% ({used:.0f} of {core_area:.0f} um2), die {width:.1f} x {height:.1f} um")
    floor_binds = False
    if DERIVATIVE["halves"] == 2:
        floor = 2 * MARGIN + sizes.get(ENABLE_BANK, (0.0, 0.0))[0] + DERIVED_WAY + sizes.get(WINDOW_BANK, (0.0, 0.0))[0]
        floor_binds = width <= math.ceil(floor / 10.0) * 10.0 + 0.01
        print(f"floor on W {floor:.1f} um ({'binds' if floor_binds else 'does not bind'}), "
              f"die bounding box {width * height:.0f} um2")
    if DERIVATIVE["die_box"] and width * height > DERIVATIVE["die_box"]:
        fail(f"die bounding box {width * height:.0f} um2 is over {DERIVATIVE['die_box']:.0f} um2")
    if stage == "floorplan" and floor_binds and utilization < START_UTILIZATION[0]:
        print(f"starting utilization {100 * utilization:.1f}% is set by the floor on W, not the {START_UTILIZATION} band")
    elif stage == "floorplan" and not START_UTILIZATION[0] <= utilization <= START_UTILIZATION[1]:
        fail(f"starting utilization {100 * utilization:.1f}% is outside {START_UTILIZATION}")
    if stage != "floorplan" and utilization > PLACED_UTILIZATION:
        fail(f"utilization {100 * utilization:.1f}% is over {100 * PLACED_UTILIZATION:.0f}%")

    # Empty notch
    for x, y, right in rows:
        if overlaps((x, y, right, y + row_height), notch):
            fail(f"a row at ({x}, {y}) reaches into the notch")
    for name, box in boxes.items():
        if overlaps(box, notch) and (stage in ("placed", "final") or name in macros):
            fail(f"{name} lies in the notch", "instances in the notch")
    for layer, *box in design["special"]:
        if overlaps(box, notch):
            fail(f"supply shape on {layer} at {box} lies in the notch")

    # Macros: inside, on the grid, apart, and keep-outs
    halves = DERIVATIVE["halves"]
    if sum(1 for master, _ in macros.values() if master == WINDOW_BANK) != 8 * halves or ENABLE_BANK not in [m for m, _ in macros.values()]:
        fail("expected eight window banks and one column enable bank" + (", each bank in two halves" if halves == 2 else ""))
    for name in macros:
        box = boxes[name]
        if not all(on_grid(value) for value in box[:2]):
            fail(f"{name} is off the manufacturing grid at {box[:2]}")
        if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height or overlaps(box, notch):
            fail(f"{name} lies outside the L")
        for other in macros:
            if other < name and overlaps(box, boxes[other]):
                fail(f"{name} overlaps {other}")
    for x, y, right in rows:
        for macro in macros:
            if overlaps((x, y, right, y + row_height), boxes[macro], HALO - 0.01):
                fail(f"a row at ({x}, {y}) reaches into the {HALO:.0f} um keep-out of {macro}", "rows in keep-outs")
                break
    # Cells are judged once legalized; before that they may still overlap anything.
    for name in (cells if stage in ("placed", "final") else []):
        for macro in macros:
            if overlaps(boxes[name], boxes[macro], HALO - 0.01):
                fail(f"{name} lies within the {HALO:.0f} um keep-out of {macro}", "cells in keep-outs")
                break

    # Facing pairs: pins on the bottom edge in N, so N above a channel and MX (FS) below it
    channel, enable_way = DERIVATIVE["channel"], DERIVATIVE["way"]
    if channel is None:
        derived = float(os.environ.get("CHANNEL_UM", "80"))
        channel = (derived - 0.01, derived + 0.01)
    banks = {name: boxes[name] for name, (master, _) in macros.items() if master == WINDOW_BANK}
    west = [name for name, box in banks.items() if box[2] < notch_x]
    east = [name for name, box in banks.items() if box[0] > notch_x - 1.0 and box[2] > notch_x]
    if len(west) != 4 * halves or len(east) != 4 * halves:
        fail(f"window banks are not four in each leg: west {len(west)}, east {len(east)}")
    for name, box in banks.items():
        orient = macros[name][1]
        if orient not in ("N", "FS"):
            fail(f"{name} has orientation {orient}, not N or MX")
            continue
        edge = box[1] if orient == "N" else box[3]
        partners = [other for other, other_box in banks.items() if other != name
                    and abs(other_box[0] - box[0]) < 1.0
                    and macros[other][1] == ("FS" if orient == "N" else "N")
                    and channel[0] <= (edge - other_box[3] if orient == "N" else other_box[1] - edge) <= channel[1]]
        if len(partners) != 1:
            fail(f"{name} ({orient}) has no bank facing its pin edge across a channel")
            continue
        low, high = (box[1] - channel[1], box[1]) if orient == "N" else (box[3], box[3] + channel[1])
        if name in west:
            lane = (box[2], low + 1.0, notch_x, high - 1.0)
        else:
            lane = (notch_x, low + 1.0, box[0], high - 1.0)
        for other, other_box in boxes.items():
            if other in macros and overlaps(lane, other_box) and lane[1] < lane[3]:
                fail(f"the channel of {name} is closed toward the inside corner by {other}")
    west_bottom = min((banks[name][1] for name in west), default=height)
    east_left = min((banks[name][0] for name in east), default=width)
    if halves == 2:
        check_halves(macros, banks, west, east, (core_left, core_bottom, core_right, core_top), channel)
        # The outline script moves the column enable bank west until the way is derived width, or to the
        # core's notch edge, and snaps it down to a site.
        start = east_left - min(core_notch_x, east_left - DERIVED_WAY)
        enable_way = (start - 0.01, start + SITE_WIDTH + 0.01)
    for name, (master, orient) in macros.items():
        if master == ENABLE_BANK:
            box = boxes[name]
            if orient != "FS":
                fail(f"{name} has orientation {orient}: its pins must face up toward the merge stage (MX)")
            if box[3] > notch_y or notch_y - box[3] > 400.0 or box[2] > notch_x:
                fail(f"{name} is not in the lower leg below the inside corner")
            way = east_left - box[2]
            if halves == 2:
                print(f"way past {name} {way:.2f} um, derived {DERIVED_WAY:.2f} um")
            if not enable_way[0] <= way <= enable_way[1]:
                fail(f"{name} leaves {way:.1f} um to the east stack, not {enable_way[0]:.0f} to {enable_way[1]:.0f} um")
            if not channel[0] <= west_bottom - box[3] <= channel[1]:
                fail(f"{name} is {west_bottom - box[3]:.1f} um below the west stack, not a channel")

    # Pin sides and layers
    for name, (layer, x, y, special) in design["pins"].items():
        if special:
            if layer not in (None, "TopMetal1"):
                fail(f"supply pin {name} is on {layer}, not TopMetal1")
            continue
        if layer is None:
            fail(f"pin {name} is not placed")
            continue
        if layer not in SIGNAL_LAYERS:
            fail(f"pin {name} is on {layer}")
        if name.startswith("ras_"):
            good = x < 1.0 and y < west_bottom
            side = "the west edge below the west stack"
        elif name.startswith("fmt_"):
            good = (abs(x - notch_x) < 1.0 and y > notch_y) or (abs(y - notch_y) < 1.0 and x > notch_x)
            side = "the notch's inner edges"
        elif SOUTH_PORTS.match(name):
            good = y < 1.0 and x < east_left
            side = "the south edge west of the east stack"
        else:
            good, side = False, "no side"
        if not good:
            fail(f"pin {name} at ({x:.2f}, {y:.2f}) is not on {side}")

    # Routing layers: wiring here and the flow's settings
    for name, (pins, layers) in design["nets"].items():
        if layers - SIGNAL_LAYERS - {"Via1", "Via2", "Via3", "Via4"} and not all(l.startswith("via") for l in layers - SIGNAL_LAYERS):
            fail(f"net {name} is routed on {sorted(layers - SIGNAL_LAYERS)}")
    for layer, *box in design["special"]:
        if layer not in SUPPLY_LAYERS:
            fail(f"supply shape on {layer}")
    settings = " ".join(open(path).read() for path in glob.glob(os.path.join(flow_folder, "*.tcl")))
    ranges = re.findall(r"set_routing_layers\s+-signal\s+(\S+)", settings)
    if not ranges or any(not r.endswith("-Metal5") for r in ranges):
        fail(f"the flow's signal layers are {ranges}, not up to Metal5")

    if stage != "floorplan":
        check_scan(design, directions)
    if stage == "final":
        check_spare_reach(design, boxes)


# Each bank's own two halves: upper N above its channel, lower MX below, one over the other, with the
# pairs stacked back to back two halos apart, even banks west from the top and odd banks east.
def check_halves(macros, banks, west, east, core, channel):
    pairs = {}
    for name in banks:
        match = HALF.search(name)
        if not match:
            fail(f"{name} is not named as a bank's lower or upper half")
            continue
        pairs.setdefault(int(match.group(1)), {})[match.group(2)] = name
    if sorted(pairs) != list(range(8)) or any(len(pair) != 2 for pair in pairs.values()):
        fail(f"window halves do not make banks 0 to 7 of two halves each: {sorted(pairs)}")
        return
    stacks = {"west": [], "east": []}
    for number, pair in sorted(pairs.items()):
        upper, lower = banks[pair["upper"]], banks[pair["lower"]]
        if macros[pair["upper"]][1] != "N":
            fail(f"bank {number}: upper half has orientation {macros[pair['upper']][1]}, not R0 (N)")
        if macros[pair["lower"]][1] != "FS":
            fail(f"bank {number}: lower half has orientation {macros[pair['lower']][1]}, not MX")
        gap = upper[1] - lower[3]
        if abs(upper[0] - lower[0]) > 0.01 or gap < 0:
            fail(f"bank {number}: upper half at ({upper[0]:.2f}, {upper[1]:.2f}) is not over its lower half "
                 f"at ({lower[0]:.2f}, {lower[1]:.2f})", "halves apart")
            continue
        print(f"bank {number}: halves at x {lower[0]:.2f}, channel y {lower[3]:.2f} to {upper[1]:.2f} ({gap:.2f} um)")
        if not channel[0] <= gap <= channel[1]:
            fail(f"bank {number}: its halves face each other across {gap:.2f} um, not one channel of "
                 f"{(channel[0] + channel[1]) / 2:.2f} um", "halves apart")
        side = "west" if pair["upper"] in west and pair["lower"] in west else "east" if pair["upper"] in east and pair["lower"] in east else None
        if side != ("west" if number % 2 == 0 else "east"):
            fail(f"bank {number} is not in the {'west' if number % 2 == 0 else 'east'} stack")
            continue
        stacks[side].append((upper[3], lower[1], number))
    for side, wanted, edge in (("west", [0, 2, 4, 6], core[0]), ("east", [1, 3, 5, 7], core[2])):
        stack = sorted(stacks[side], reverse=True)
        order = [number for _, _, number in stack]
        if order != wanted:
            fail(f"{side} stack holds banks {order} from the top, not {wanted}")
        for (_, bottom, upper_number), (top, _, lower_number) in zip(stack, stack[1:]):
            if abs(bottom - top - 2 * HALO) > 0.01:
                fail(f"banks {upper_number} and {lower_number} meet {bottom - top:.2f} um apart, not two halos")
        # Macro placement snaps the stacks 0.42 um east of the core's site edge, so a micron is allowed.
        x = [banks[pairs[number]["lower"]][0 if side == "west" else 2] for number in order]
        if any(abs(value - edge) > 1.0 for value in x):
            fail(f"the {side} stack does not stand on the core's {side} edge at {edge:.2f} um")
    if stacks["west"] and abs(max(top for top, _, _ in stacks["west"]) - core[3]) > 1.0:
        fail("the west stack does not start at the core's top edge")
    if stacks["east"] and abs(min(bottom for _, bottom, _ in stacks["east"]) - core[1]) > 1.0:
        fail("the east stack does not start at the core's bottom edge")


def connectivity(design, directions):
    components = design["components"]
    net_of, loads, driver = {}, {}, {}
    for net, (pins, _) in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if pin.startswith(("scan_out", "fmt_", "ras_ready", "ring_data_out", "ring_frame_out")):
                    loads.setdefault(net, []).append((instance, pin))
                else:
                    driver[net] = (instance, pin)
                continue
            master = components.get(instance, (None,))[0]
            if directions.get((master, pin)) == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    return net_of, loads, driver


# A spare register is passed over only while its clock and reset sit on its own group's tie cells.
def is_spare_register(name, components, net_of, driver):
    match = SPARE.match(name)
    if not match:
        return False
    for pin, tie in (("CLK", "tielo"), ("RESET_B", "tiehi")):
        source = driver.get(net_of.get((name, pin)))
        expected = f"{match.group(1)}_{tie}"
        if source is None or source[0] != expected or components.get(expected, ("",))[0] != f"sg13g2_{tie}":
            return False
    return True


def check_scan(design, directions):
    components = design["components"]
    net_of, loads, driver = connectivity(design, directions)
    plain = [name for name, (master, _) in components.items() if re.match(r"sg13g2_df", master)]
    spares = [name for name in plain if is_spare_register(name, components, net_of, driver)]
    plain = [name for name in plain if name not in spares]
    flops = {name for name, (master, _) in components.items() if re.match(r"sg13g2_sdf", master)}
    print(f"spare registers passed over by the scan rule: {len(spares)}")
    if plain:
        fail(f"{len(plain)} flops have no scan twin and are not spares, such as {plain[0]}")
    if not flops:
        fail("no scan flops")
        return

    def clock_of(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            instance, pin = source
            if instance == "PIN":
                return pin
            net = net_of.get((instance, "CLK"), net_of.get((instance, "A")))
        return None

    def first_stage(flop, clock):
        source = driver.get(net_of.get((flop, "D")))
        if source is None or source[0] == "PIN":
            return True
        instance = source[0]
        if "tie" in components[instance][0]:
            return True
        return instance in flops and clock_of(instance) != clock

    # Loads behind buffers and inverter pairs, which port buffering and repair put into the chains
    def reached(net, inverted=False):
        found, nets = [], [(net, inverted)]
        while nets:
            current, odd = nets.pop()
            for instance, pin in loads.get(current, []):
                master = components.get(instance, ("",))[0]
                if re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                    nets.append((net_of.get((instance, "X")), odd))
                elif re.match(r"sg13g2_inv", master) and pin == "A":
                    nets.append((net_of.get((instance, "Y")), not odd))
                elif not odd:
                    found.append((instance, pin))
        return found

    lengths = []
    for index in range(CORE_CHAINS + 1):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        chain, seen = [], set()
        while net is not None:
            following = [instance for instance, pin in reached(net) if pin == "SCD"]
            if len(following) != 1:
                break
            flop = following[0]
            if flop in seen:
                fail(f"scan chain {index} loops at {flop}")
                break
            seen.add(flop)
            chain.append(flop)
            net = net_of.get((flop, "Q"))
        if not chain or ("PIN", f"scan_out[{index}]") not in reached(net):
            fail(f"scan chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
            lengths.append(len(chain))
            continue
        clocks = {clock_of(flop) for flop in chain}
        wanted = "clk_ring" if index == CORE_CHAINS else "clk_core"
        if clocks != {wanted}:
            fail(f"scan chain {index} is clocked by {sorted(map(str, clocks))}, not {wanted} alone")
        if first_stage(chain[-1], wanted):
            fail(f"scan chain {index} ends on a first synchronizer stage, {chain[-1]}")
        lengths.append(len(chain))
    print("scan chains " + " ".join(str(length) for length in lengths))
    core = lengths[:CORE_CHAINS]
    if max(core) - min(core) > 1:
        fail(f"the core chains are not balanced: {core}")
    if sum(lengths) != len(flops):
        fail(f"the chains hold {sum(lengths)} of {len(flops)} scan flops")


def check_spare_reach(design, boxes):
    groups = {}
    for name, box in boxes.items():
        match = SPARE.match(name)
        if match:
            group = groups.setdefault(match.group(1), list(box))
            group[:] = [min(group[0], box[0]), min(group[1], box[1]), max(group[2], box[2]), max(group[3], box[3])]
    if not groups:
        fail("no spare groups")
        return
    worst, worst_name, registers = 0.0, None, 0
    for name, (master, _) in design["components"].items():
        if not REGISTER.match(master) or SPARE.match(name) or name not in boxes:
            continue
        registers += 1
        box = boxes[name]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = min(((max(group[0] - x, 0, x - group[2])) ** 2 + (max(group[1] - y, 0, y - group[3])) ** 2) ** 0.5
                       for group in groups.values())
        if distance > worst:
            worst, worst_name = distance, name
        if distance > SPARE_REACH:
            fail(f"register {name} is {distance:.1f} um from a spare group, over {SPARE_REACH:.0f} um", "registers out of reach")
    if not registers:
        fail("no registers to measure against the spare groups")
        return
    print(f"spare groups {len(groups)}, registers {registers}, farthest {worst:.1f} um ({worst_name})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=["floorplan", "global", "placed", "final"], default="placed")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--derivative", choices=sorted(DERIVATIVES), default="a")
    arguments = parser.parse_args()
    global DERIVATIVE, WINDOW_BANK
    DERIVATIVE = DERIVATIVES[arguments.derivative]
    WINDOW_BANK = DERIVATIVE["window_bank"]
    lefs = arguments.lef
    if not lefs:
        views = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
        lefs = [os.path.join(views, name + ".lef") for name in ("sg13g2_tech", "sg13g2_stdcell", WINDOW_BANK, ENABLE_BANK)]
    sizes, directions = read_lef(lefs)
    design = read_def(arguments.def_file)
    check(design, sizes, directions, arguments.stage, arguments.flow)
    for message in failures:
        print("FAIL " + message)
    print(f"floorplan check: {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
