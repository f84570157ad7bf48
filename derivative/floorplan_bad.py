#!/usr/bin/env python3
import argparse
import re
import sys

HALF = r"^(\s*- u_window\.gen_bank\\\[{bank}\\\]\.u_bank\.u_sram\.u_{half} \S+ \+ (?:FIXED|FIRM|PLACED) )\( (-?\d+) (-?\d+) \) (\S+) ;"


def find(text, bank, half):
    match = re.search(HALF.format(bank=bank, half=half), text, re.M)
    if not match:
        sys.exit(f"no {half} half of bank {bank} in the layout")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--flip", type=int, metavar="BANK", help="turn the bank's upper half to MX in place")
    parser.add_argument("--swap", type=int, nargs=2, metavar="BANK", help="trade the two banks' upper halves")
    arguments = parser.parse_args()
    text = open(arguments.def_file).read()

    if arguments.flip is not None:
        match = find(text, arguments.flip, "upper")
        text = text[:match.start()] + f"{match.group(1)}( {match.group(2)} {match.group(3)} ) FS ;" + text[match.end():]

    # Each half takes the other's place, so the outline and the stacks look whole.
    if arguments.swap:
        first, second = (find(text, bank, "upper") for bank in arguments.swap)
        lines = {first.start(): (first, second), second.start(): (second, first)}
        for start in sorted(lines, reverse=True):
            own, other = lines[start]
            text = text[:own.start()] + f"{own.group(1)}( {other.group(2)} {other.group(3)} ) {other.group(4)} ;" + text[own.end():]

    sys.stdout.write(text)


if __name__ == "__main__":
    main()
