#!/usr/bin/env python3
import argparse
import csv
import json
import sys
from pathlib import Path


def value_text(value):
    if float(value).is_integer() and abs(value) >= 1 and abs(value) < 1e6:
        return str(int(value))
    return f"{value:g}"


def main():
    parser = argparse.ArgumentParser(description="write a whole sign-off run's figures into the record")
    parser.add_argument("record", help="runs/signoff.csv")
    parser.add_argument("reports", nargs="+", help="report.json of each whole run")
    arguments = parser.parse_args()

    path = Path(arguments.record)
    with path.open() as handle:
        rows = list(csv.DictReader(handle))
    for report_path in arguments.reports:
        report = json.loads(Path(report_path).read_text())
        name = report["name"]
        figures = report["figures"]
        kept = [row for row in rows if row["name"] == name]
        if not kept:
            sys.exit(f"{path} holds no figures of {name}")
        for row in kept:
            if row["figure"] not in figures:
                sys.exit(f"{report_path} has no figure {row['figure']} for {name}")
            row["value"] = value_text(figures[row["figure"]])

    with path.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
