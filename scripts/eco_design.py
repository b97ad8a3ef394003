#!/usr/bin/env python3
"""Design description of a patched copy of the tree"""

import argparse
import json
import os
import sys


def lead_into(path, prefix):
    if os.path.isabs(path):
        return path
    return os.path.join(prefix, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Lead every source, bench and data path into the copy
    design["files"] = [lead_into(path, args.prefix) for path in design["files"]]
    design["inc"] = [lead_into(path, args.prefix) for path in design.get("inc", [])]
    bench = design.get("bench", {})
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = [lead_into(path, args.prefix) for path in bench[key]]
    if "model" in design:
        design["model"] = lead_into(design["model"], args.prefix)

    missing = [path for path in design["files"] + bench.get("files", []) if not os.path.exists(path)]
    if missing:
        print(f"eco_design: {len(missing)} files missing, such as {missing[0]}", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: wrote {args.out} with {len(design['files'])} sources under {args.prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
