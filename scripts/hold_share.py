#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LIMIT = 0.08
# Hold repair pads with delay cells, and names the buffers that it adds hold<N>.
HOLD_MASTERS = r"^sg13g2_dlygate"
HOLD_NAMES = r"^hold\d+$"


# LEF
def read_cells(paths):
    cells = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"class": "", "area": None}
            elif macro and words[0] == "CLASS" and not cells[macro]["class"]:
                cells[macro]["class"] = " ".join(words[1:])
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                cells[macro]["area"] = float(words[1]) * float(words[3])
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return cells


# DEF
def read_components(path):
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"hold share: no COMPONENTS section in {path}")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise SystemExit(f"hold share: {path} declares {section.group(1)} components, {len(components)} read")
    return [(name.replace("\\", ""), master) for name, master in components]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest share, 0 to 1")
    parser.add_argument("--masters", default=HOLD_MASTERS, help="pattern of hold cell masters")
    parser.add_argument("--names", default=HOLD_NAMES, help="pattern of instance names given by hold repair")
    parser.add_argument("--list", help="file for the hold cells found")
    arguments = parser.parse_args()

    cells = read_cells(arguments.lef)
    masters = re.compile(arguments.masters)
    names = re.compile(arguments.names)

    total = hold = 0.0
    count = hold_count = 0
    found = []
    unknown = set()
    for name, master in read_components(arguments.def_file):
        cell = cells.get(master)
        if cell is None or cell["area"] is None:
            unknown.add(master)
            continue
        # Fill and decap are physical only, and macros are not standard cells.
        if not cell["class"].startswith("CORE") or "SPACER" in cell["class"]:
            continue
        total += cell["area"]
        count += 1
        if masters.search(master) or names.search(name):
            hold += cell["area"]
            hold_count += 1
            found.append(f"{name} {master} {cell['area']:.2f}")

    if unknown:
        print(f"hold-share: FAIL, no LEF size for {', '.join(sorted(unknown)[:5])}")
        return 1
    if count == 0:
        print(f"hold-share: FAIL, no standard cells in {arguments.def_file}")
        return 1
    if arguments.list:
        Path(arguments.list).write_text("\n".join(found) + "\n")

    share = hold / total
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"hold-share: {verdict}, {hold_count} hold cells of {hold:.1f} um2 in {count} cells of {total:.1f} um2, "
          f"{100 * share:.2f}% against {100 * arguments.limit:.2f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
