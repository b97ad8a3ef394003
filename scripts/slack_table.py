#!/usr/bin/env python3
# Setup and hold slack by mode and corner from sign-off's report.json, one column a configuration,
# for the run records

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CHECKS = ["setup", "hold", "recovery", "removal", "output_setup", "output_hold"]


def fail(message):
    print(f"slack_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_slacks(path):
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    slack = report.get("checks", {}).get("slack")
    if not slack or "items" not in slack:
        fail(f"{path} has no slack check")
    found = {}
    for item in slack["items"]:
        parts = item["name"].split("/")
        if len(parts) != 3:
            fail(f"{path}: unparsed slack item {item['name']}")
        match = re.match(r"^(-?[0-9.eE+-]+) ns", item["text"])
        if not match:
            fail(f"{path}: unparsed slack text {item['text']!r}")
        found[tuple(parts)] = (float(match.group(1)), item["status"], item["text"])
    return report.get("name", path.parent.name), found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", type=Path, nargs="+", help="sign-off report.json files")
    parser.add_argument("--paths", action="store_true", help="also print each worst path")
    arguments = parser.parse_args()
    columns = [read_slacks(path) for path in arguments.reports]
    modes = sorted({key[1] for _, found in columns for key in found})
    width = max(len(name) for name, _ in columns) + 2
    print(f"{'check, mode':<22}" + "".join(f"{name:>{max(width, 30)}}" for name, _ in columns))
    for check in CHECKS:
        for mode in modes:
            cells = []
            present = False
            for _, found in columns:
                values = []
                for corner in CORNERS:
                    if (check, mode, corner) in found:
                        present = True
                        values.append(f"{found[(check, mode, corner)][0]:+.3f}")
                    else:
                        values.append("-")
                cells.append(" / ".join(values))
            if present:
                print(f"{check + ', ' + mode:<22}" + "".join(f"{cell:>{max(width, 30)}}" for cell in cells))
    print(f"(slow / typical / fast, ns: {', '.join(CORNERS)})")
    if arguments.paths:
        for name, found in columns:
            for key in sorted(found):
                if key[0] in ("setup", "hold"):
                    print(f"{name} {'/'.join(key)}: {found[key][2]}")
    for name, found in columns:
        failing = [key for key, value in found.items() if value[1] != "pass"]
        if failing:
            print(f"{name}: not passed: {', '.join('/'.join(key) for key in failing)}")


if __name__ == "__main__":
    main()
