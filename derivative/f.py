#!/usr/bin/env python3
import argparse
import json
import sys

WRAPPER = "exseq_sram_512x64.v"
MEMORIES = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]


def derive(source, wrapper, period):
    """Derivative F's design description from metal revision 1's copy.

    Only the window bank's memory wrapper and the core clock differ, so every other path, the
    bench and its cases stay those of the revision's copy.
    """
    described = json.loads(open(source).read())
    files = [name for name in described["files"] if name.endswith("/" + WRAPPER)]
    if len(files) != 1:
        sys.exit(f"{source} names {len(files)} copies of {WRAPPER}")
    described["files"] = [wrapper if name == files[0] else name for name in described["files"]]
    clocks = [clock for clock in described["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        sys.exit(f"{source} has no single clk_core")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    described["macros"] = MEMORIES
    described["flow"]["sdc"] = ["constraints/f/func_150.sdc"]
    return json.dumps(described, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description="design description of derivative F")
    parser.add_argument("source", help="metal revision 1's design description")
    parser.add_argument("--wrapper", default="derivative/rtl/" + WRAPPER)
    parser.add_argument("--period", type=float, default=6.667)
    arguments = parser.parse_args()
    sys.stdout.write(derive(arguments.source, arguments.wrapper, arguments.period))


if __name__ == "__main__":
    main()
