#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CLASSES = ["tie", "hold", "clock tree", "reset tree", "scan flop", "other register", "spare", "port buffer", "other"]


def fail(message):
    print(f"cell_area: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("COMPONENTS "):
            section = "components"
            continue
        if stripped.startswith("NETS "):
            section = "nets"
            continue
        if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            section = None
            continue
        if section is None:
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if words[0] != "-":
            fail(f"unparsed {section} statement in {path}: {' '.join(words[:6])}")
        if section == "components":
            components[words[1]] = words[2]
        else:
            head = " ".join(words).split(" + ")[0]
            nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    return components, nets


def clock_tree(components, nets, roots):
    """Buffers, inverters and clock gates reached from the clock ports."""
    driven = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if pin in ("X", "Y", "GCLK"):
                driven[inst] = name
    cells = set()
    queue = [root for root in roots if root in nets]
    if len(queue) != len(roots):
        fail(f"clock nets missing: {sorted(set(roots) - set(queue))}")
    while queue:
        net = queue.pop()
        for inst, pin in nets[net]:
            master = components.get(inst, "")
            tree = re.match(r"sg13g2_(buf|inv)_\d+$", master) and pin == "A"
            gate = re.match(r"sg13g2_s?lgcp_", master) and pin == "CLK"
            if (tree or gate) and inst not in cells:
                cells.add(inst)
                if inst in driven:
                    queue.append(driven[inst])
    return cells


def gated_registers(components, nets, clock_cells):
    """Registers clocked through each clock gate, by gate instance."""
    driven = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if pin in ("X", "Y", "GCLK"):
                driven[inst] = name
    counts = {}
    for gate in sorted(clock_cells):
        if not re.match(r"sg13g2_s?lgcp_", components[gate]):
            continue
        registers = 0
        queue = [driven[gate]] if gate in driven else []
        seen = set()
        while queue:
            net = queue.pop()
            for inst, pin in nets[net]:
                if inst in seen:
                    continue
                seen.add(inst)
                if inst in clock_cells and inst in driven:
                    queue.append(driven[inst])
                elif pin == "CLK" and re.match(r"sg13g2_s?df", components.get(inst, "")):
                    registers += 1
        counts[gate] = registers
    return counts


def classify(name, master, clock_cells):
    if name.startswith("spare"):
        return "spare"
    if master.startswith("sg13g2_tie"):
        return "tie"
    # Hold repair pads with delay cells and names the buffers it adds hold<N>.
    if re.match(r"hold\d+$", name) or master.startswith("sg13g2_dlygate"):
        return "hold"
    if name in clock_cells:
        return "clock tree"
    if "reset_buffer" in name or "reset_tree" in name:
        return "reset tree"
    if master.startswith("sg13g2_sdf"):
        return "scan flop"
    if re.match(r"sg13g2_(df|dl|sdl)", master):
        return "other register"
    if re.match(r"(input|output)\d+$", name):
        return "port buffer"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", default=["clk_core", "clk_ring"])
    parser.add_argument("--gates", action="store_true", help="also list the registers behind each clock gate")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    components, nets = read_def(args.def_file)
    clock_cells = clock_tree(components, nets, args.clock)

    count = defaultdict(int)
    area = defaultdict(float)
    for name, master in components.items():
        if re.match(r"sg13g2_(fill|decap)", master) or master.startswith("RM_IHPSG13"):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        group = classify(name, master, clock_cells)
        count[group] += 1
        area[group] += sizes[master]

    total = sum(area.values())
    print(f"{'class':16s} {'cells':>7s} {'area_um2':>11s} {'share':>6s}")
    for group in CLASSES:
        print(f"{group:16s} {count[group]:7d} {area[group]:11.1f} {100 * area[group] / total:5.2f}%")
    print(f"{'total':16s} {sum(count.values()):7d} {total:11.1f}")

    if args.gates:
        counts = gated_registers(components, nets, clock_cells)
        registers = sum(1 for master in components.values() if re.match(r"sg13g2_s?df", master))
        print(f"\nclock gates {len(counts)}, registers behind them {sum(counts.values())} of {registers}")
        for gate, number in counts.items():
            print(f"  {gate} {number}")


if __name__ == "__main__":
    main()
