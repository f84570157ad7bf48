#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

HEADER_MAGIC = 0x5E51
READ = 2
STATUS = {"FRAME_COUNT": 0x10, "DROPPED_ROWS": 0x11, "BLANKED_WORDS": 0x12, "LATE_COMMITS": 0x13}


def design(source, folder):
    """The design description of the copy, with every path that the copy holds moved into it.

    Sign-off reads each path from the project's root, not from the description's folder, so the
    specification and the constraints, which the copy does not hold, keep their paths.
    """
    described = json.loads(Path(source).read_text())
    bench = described["bench"]
    described["files"] = [f"{folder}/{name}" for name in described["files"]]
    described["inc"] = [f"{folder}/{name}" for name in described["inc"]]
    described["model"] = f"{folder}/{described['model']}"
    for key in ("files", "inc", "data"):
        bench[key] = [f"{folder}/{name}" for name in bench[key]]

    # The testbench reads tests/cases/NAME from the folder that it runs in, and sign-off runs it
    # from the project's root, so each run climbs out of tests/cases into the copy's cases.
    # Sign-off names a run after its plusargs without the path, so the run names stay as they were.
    climb = "../" * len(Path("tests/cases").parts)
    bench["plusargs"] = [re.sub(r"\+test=(\S+)", rf"+test={climb}{folder}/tests/cases/\1", run)
                         for run in bench["plusargs"]]
    return json.dumps(described, indent=2) + "\n"


def reads(case_file, register):
    """Values that a case expects from its reads of one status register, in order."""
    lines = [line for line in Path(case_file).read_text().splitlines() if not line.startswith("//")]
    header = int(lines[0], 16)
    if header >> 112 != HEADER_MAGIC:
        raise ValueError(f"{case_file} is not a stimulus file")
    script, rows, requests, ring = ((header >> shift) & 0xFFFF for shift in (96, 80, 64, 48))
    start = 1 + script + rows + requests
    found = []
    for line in lines[start:start + ring]:
        entry = int(line, 16)
        bits = entry >> 64
        if (entry >> 56) & 0xFF == 48 and (bits >> 44) & 0xF == READ and (bits >> 32) & 0xFF == STATUS[register]:
            found.append(entry & 0xFFFFFFFF)
    return found


def main():
    parser = argparse.ArgumentParser(description="revision 1 copy of the design")
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("design", help="write the copy's design description")
    making.add_argument("source")
    making.add_argument("folder")
    listing = commands.add_parser("reads", help="list the values that a case expects from a status register")
    listing.add_argument("case_file")
    listing.add_argument("register", choices=sorted(STATUS))
    arguments = parser.parse_args()
    if arguments.command == "design":
        sys.stdout.write(design(arguments.source, arguments.folder.rstrip("/")))
    else:
        values = reads(arguments.case_file, arguments.register)
        if not values:
            sys.exit(f"{arguments.case_file} reads no {arguments.register}")
        print(" ".join(str(value) for value in values))


if __name__ == "__main__":
    main()
