#!/usr/bin/env python3
# Compare the PIN blocks of two LEF abstracts of the block: names, order, direction, use, layers
# and shapes must be equal. The antenna lines (ANTENNA*) follow the layout behind each pin and are
# left out, and so are the obstructions.

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"compare_lef_pins: FAIL {message}")
    sys.exit(1)


def pins(path):
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = []
    current = None
    for line in text.splitlines():
        stripped = line.strip()
        if current is None:
            match = re.match(r"^PIN\s+(\S+)", stripped)
            if match:
                current = (match.group(1), [])
            continue
        if re.match(rf"^END\s+{re.escape(current[0])}$", stripped):
            found.append((current[0], tuple(current[1])))
            current = None
        elif stripped and not stripped.startswith("ANTENNA"):
            current[1].append(" ".join(stripped.split()))
    if current is not None:
        fail(f"{path}: PIN {current[0]} has no END")
    if not found:
        fail(f"{path}: no PIN block")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two LEF abstracts")
    parser.add_argument("reference", type=Path)
    parser.add_argument("candidate", type=Path)
    arguments = parser.parse_args()
    reference = pins(arguments.reference)
    candidate = pins(arguments.candidate)
    problems = []
    if [name for name, _ in reference] != [name for name, _ in candidate]:
        problems.append(f"pin names or order differ ({len(reference)} against {len(candidate)} pins)")
    body = dict(reference)
    for name, lines in candidate:
        if name in body and body[name] != lines:
            problems.append(f"PIN {name} differs")
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} differences between {arguments.reference} and {arguments.candidate}")
    print(f"compare_lef_pins: PASS {len(candidate)} pins equal to {arguments.reference} "
          f"(antenna lines and obstructions left out)")


if __name__ == "__main__":
    main()
